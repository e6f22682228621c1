#!/usr/bin/env bash
# Stops unless a layout's DEF has the released SHA-256.
# Usage: flow/check_digest.sh DEF SHA256
set -euo pipefail
[ -s "$1" ] || { echo "base layout $1 is missing"; exit 1; }
digest=$(sha256sum < "$1" | cut -d' ' -f1)
if [ "$digest" != "$2" ]; then
  echo "base layout $1 has SHA-256 $digest, the base release has $2"
  exit 1
fi
echo "base layout $1 is the base release's (SHA-256 $2)"
