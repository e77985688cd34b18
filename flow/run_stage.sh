#!/usr/bin/env bash
# Stage runner

set -euo pipefail

name=$1
shift
outputs=()
inputs=()
log=
while [[ $# -gt 0 && $1 != -- ]]; do
  case $1 in
    -o) outputs+=("$2"); shift 2 ;;
    -i) inputs+=("$2"); shift 2 ;;
    -l) log=$2; shift 2 ;;
    *) echo "run_stage: unknown option $1" >&2; exit 2 ;;
  esac
done
if [[ $# -lt 2 || ${#outputs[@]} -eq 0 ]]; then
  echo "run_stage: $name needs -o OUTPUT and -- COMMAND" >&2
  exit 2
fi
shift
stamp=${outputs[0]}.sha256

# Hash the inputs by content and the command by its words. File dates
# would not do, because a fresh checkout gives every file a new one.
for input in "${inputs[@]}"; do
  if [[ ! -f $input ]]; then
    echo "run_stage: $name is missing its input $input" >&2
    exit 1
  fi
done
hash=$(
  {
    for input in "${inputs[@]}"; do
      printf '%s %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "$input"
    done
    printf '%q ' "$@"
    echo
  } | sha256sum | cut -d' ' -f1
)

# Skip a stage whose outputs all stand and were made from the same inputs
current=yes
for output in "${outputs[@]}"; do
  [[ -e $output ]] || current=no
done
if [[ $current == yes && -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  echo "stage $name: up to date"
  exit 0
fi

rm -f "$stamp"
for output in "${outputs[@]}"; do
  mkdir -p "$(dirname "$output")"
done
if [[ -n $log ]]; then
  mkdir -p "$(dirname "$log")"
fi
echo "stage $name: running"
start=$(date +%s)
status=0
if [[ -n $log ]]; then
  "$@" > "$log" 2>&1 || status=$?
else
  "$@" || status=$?
fi
seconds=$(( $(date +%s) - start ))
if [[ $status -ne 0 ]]; then
  echo "stage $name: failed with status $status after $seconds s${log:+, see $log}" >&2
  [[ -n $log ]] && tail -n 20 "$log" >&2
  exit $status
fi
for output in "${outputs[@]}"; do
  if [[ ! -e $output ]]; then
    echo "stage $name: finished but wrote no $output" >&2
    exit 1
  fi
done
echo "$hash" > "$stamp"
echo "stage $name: done in $seconds s"
