#!/usr/bin/env bash
# Build a release from its commit

set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: build.sh COMMIT FOLDER TARGET..." >&2
  exit 2
fi
commit=$1
folder=$2
shift 2
threads=${THREADS:-8}

fail() {
  echo "release: $1" >&2
  echo "release: FAIL" >&2
  exit 1
}

# Find the commit in this script's own repository
repository=$(git -C "$(dirname "$0")" rev-parse --show-toplevel) \
  || fail "$(dirname "$0") is not in a git repository"
if ! hash=$(git -C "$repository" rev-parse --verify --quiet "$commit^{commit}"); then
  if [ "$(git -C "$repository" rev-parse --is-shallow-repository)" = true ]; then
    fail "commit $commit is not in $repository, which is a shallow clone (git fetch --unshallow brings it)"
  fi
  fail "commit $commit is not in $repository"
fi
echo "release: commit $commit is $hash"

# Keep the release out of the working build's own folders
folder=$(realpath -m "$folder")
if [ -d "$repository/build" ]; then
  current=$(cd "$repository/build" && pwd -P)
  for own in "$current"/sfe_* "$current"/syn "$current"/eco; do
    case $folder/ in
      "$own"/*) fail "$folder lies inside $own, which the working build writes" ;;
    esac
  done
fi
mkdir -p "$folder"

# Extract the tree
# The tree is written beside its final place and renamed when complete, and
# the commit file is written last, so a stopped extraction is never taken
# for a finished one.
source=$folder/src
stamp=$folder/commit
if [ -e "$stamp" ]; then
  [ "$(cat "$stamp")" = "$hash" ] || fail "$folder holds commit $(cat "$stamp"), not $hash"
  missing=$(git -C "$repository" ls-tree -r --name-only "$hash" | while read -r path; do
    [ -e "$source/$path" ] || [ -L "$source/$path" ] || echo "$path"
  done)
  [ -z "$missing" ] || fail "the tree in $source lacks $(echo "$missing" | wc -l) of the files of $hash, such as $(echo "$missing" | head -1); remove $folder and run again"
  echo "release: tree of $hash already in $source"
else
  [ ! -e "$source" ] || fail "$source exists without $stamp; remove $folder and run again"
  echo "release: extracting $hash into $source"
  rm -rf "$source.partial"
  mkdir -p "$source.partial"
  git -C "$repository" archive --format=tar "$hash" | tar -x -C "$source.partial"
  mv "$source.partial" "$source"
  echo "$hash" > "$stamp"
fi

# Point the tree's build folder at the release's own
mkdir -p "$folder/build"
if [ -L "$source/build" ]; then
  [ "$(readlink "$source/build")" = ../build ] || fail "$source/build points at $(readlink "$source/build"), not ../build"
elif [ -e "$source/build" ]; then
  fail "$source/build exists and is not a link to $folder/build"
else
  ln -s ../build "$source/build"
fi
echo "release: build folder $folder/build"

# Drop the calling make's settings
# A make that runs this script passes its command-line variables and its
# exported settings down, and they would override the release's own.
unset MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL
unset PLATFORM_DIR LIB_DIR SLOW_LIBS TYPICAL_LIBS FAST_LIBS DONT_USE

# Build the targets with the release's own Makefile
echo "release: make -C $source THREADS=$threads $*"
start=$(date +%s)
status=0
make -C "$source" THREADS="$threads" "$@" 2>&1 | tee -a "$folder/make.log" || status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
  fail "make exited with $status after $seconds s (log in $folder/make.log)"
fi
echo "release: make $* for $hash finished in $seconds s"
