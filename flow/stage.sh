#!/bin/bash
# stage.sh STAMP OUTPUT INPUT... -- COMMAND...
# runs COMMAND unless STAMP holds the hash of the inputs' contents and OUTPUT exists;
# an input FILE@NAME stands for the section of FILE that starts with the comment '# NAME'
# after a blank line
set -euo pipefail
stamp=$1
output=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift
command=("$@")

hash=$( {
  printf '%s\n' "${command[*]}"
  for input in "${inputs[@]}"; do
    if [[ $input == *@* ]]; then
      printf '%s ' "$input"
      awk -v name="${input#*@}" '/^# / && (NR == 1 || previous == "") { inside = index($0, "# " name) == 1 } inside; { previous = $0 }' "${input%@*}" | sha256sum
    elif [ -f "$input" ]; then
      printf '%s ' "$input"
      sha256sum < "$input"
    else
      echo "missing $input"
    fi
  done
} | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ -e "$output" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$(basename "$stamp" .hash): up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
start=$(date +%s)
"${command[@]}"
echo "$hash" > "$stamp"
echo "$(basename "$stamp" .hash): $(( $(date +%s) - start )) s"
