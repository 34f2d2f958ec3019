#!/bin/sh
# Content stamps for flow stages: a stage reruns only when the hash of its inputs changes.
#   stamp.sh check STAMP KEY FILE...   exit 0 if STAMP holds the hash of KEY and the files
#   stamp.sh save STAMP                keep the hash of the last check as done
set -eu
mode=$1
stamp=$2
shift 2

case $mode in
check)
  key=$1
  shift
  mkdir -p "$(dirname "$stamp")"
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "stamp: missing input $file" >&2
      exit 2
    fi
  done
  hash=$({ printf '%s\n' "$key"; sha256sum "$@" | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1)
  echo "$hash" > "$stamp.pending"
  [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]
  ;;
save)
  mv "$stamp.pending" "$stamp"
  ;;
*)
  echo "stamp: unknown mode $mode" >&2
  exit 2
  ;;
esac
