# Background jobs of the unit scripts

# Start a command in the background once fewer than $jobs of them run. Its
# output goes to LOG and its exit code to LOG.exit.
spawn() {
  local log=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  rm -f "$log.exit"
  {
    "$@" > "$log" 2>&1
    echo $? > "$log.exit"
  } &
}

# Exit code of a finished job. A job that left no code counts as failed.
exit_of() {
  local code
  code=$(cat "$1.exit" 2> /dev/null)
  if [[ "$code" =~ ^[0-9]+$ ]]; then
    echo "$code"
  else
    echo 1
  fi
}
