#!/usr/bin/env bash
set -euo pipefail

name=$1
inputs=$2
outputs=$3
shift 3

mkdir -p "$BUILD_DIR"
stamp=$BUILD_DIR/$name.stamp
log=$BUILD_DIR/$name.log

# The stamp hashes the inputs' contents and the command line, never their dates.
hash=$( { for file in $inputs; do echo "$file"; sha256sum < "$file"; done; echo "$*"; } | sha256sum | cut -d' ' -f1)
current=yes
for file in $outputs; do
  [ -f "$file" ] || current=no
done
if [ $current = yes ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: up to date"
  exit 0
fi

rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -20 "$log"
  echo "$name: failed after $(( $(date +%s) - start )) s"
  exit 1
fi
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
