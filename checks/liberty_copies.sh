#!/usr/bin/env bash
# Flop libraries that time through clock gates

# Usage: checks/liberty_copies.sh FOLDER LIBRARY...
# Prints the list of libraries to read, with run-time copies in FOLDER of
# those that hold the clock gates. The kit's clock gate arcs carry a
# condition on ENA and SE, and the timer passes no edge through a gate whose
# condition a constant decides, which would leave the registers behind it
# untimed. The copies drop the condition.
set -eu

folder=$1
shift
mkdir -p "$folder"
list=()
for lib in "$@"; do
  if [ ! -f "$lib" ]; then
    echo "liberty: missing $lib" >&2
    exit 1
  fi
  case $(basename "$lib") in
    *SEQ*)
      copy=$folder/$(basename "$lib")
      sed -e '/^ *when : "(ENA) + (!ENA \* SE)";$/d' "$lib" > "$copy"
      if grep -q '(ENA) + (!ENA \* SE)";$' "$copy" || ! grep -q 'ICGx1_' "$copy"; then
        echo "liberty: the clock gate conditions of $lib were not removed" >&2
        exit 1
      fi
      list+=("$copy")
      ;;
    *)
      list+=("$lib")
      ;;
  esac
done
echo "${list[*]}"
