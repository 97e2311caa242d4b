# Timed steps with their own logs, for the CI and sign-off scripts
# A step runs with its own log, in the background where asked, and the
# script goes on after a failure. Its verdict is the sign-off line or the
# stage's summary line, otherwise the log's last line.
start() {
  local name=$1
  shift
  echo "== $name: $*"
  date +%s > "$step_dir/$name.start"
  "$@" > "$step_dir/$name.log" 2>&1
}

finish() {
  local name=$1
  local status=$2
  local log=$step_dir/$name.log
  local seconds=$(($(date +%s) - $(cat "$step_dir/$name.start")))
  if [ "$status" -ne 0 ]; then
    failed+=("$name")
    tail -40 "$log"
  else
    grep -v '^SIGNOFF' "$log" | tail -12
  fi
  local verdict
  verdict=$(grep -E '^(SIGNOFF |3_1_global_place: |3_place: |check_floorplan: |total )' "$log" | tail -1)
  [ -n "$verdict" ] || verdict=$(tail -1 "$log")
  printf '%s: %d s, exit %d: %s\n' "$name" "$seconds" "$status" "$verdict"
  times+=("$(printf '%-14s %5d s  exit %d' "$name" "$seconds" "$status")")
}

step() {
  start "$@"
  finish "$1" $?
}

