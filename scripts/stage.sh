#!/bin/sh
# Runs a stage only when the content of its inputs has changed: stage.sh STAMP INPUTS... -- COMMAND
stamp=$1
shift
inputs=""
while [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
shift
for file in $inputs; do
  [ -f "$file" ] || { echo "stage input $file is missing" >&2; exit 1; }
done
sum=$( { printf '%s\n' "$*"; sha256sum $inputs | cut -c1-64; } | sha256sum | cut -c1-64)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  echo "$(basename "$stamp" .stamp): inputs unchanged"
  exit 0
fi
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
sh -c "$*" || exit 1
echo "$sum" > "$stamp"
