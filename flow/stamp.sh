#!/bin/sh
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sums=$(sha256sum "$@")
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sums" ]; then
  printf '%s\n' "$sums" > "$stamp"
fi
