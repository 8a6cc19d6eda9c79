#!/bin/sh
# Input stamp of a flow stage

# Usage: stamp.sh STAMP INPUT... The stamp holds a hash of every input file
# and the text of every other argument. It is rewritten only when that
# changes, so make reruns a stage on new content and never on a new date.
stamp=$1
shift
# A name of this process's own, since two makes of different levels may
# stamp the kit's unpacking at once
new=$stamp.new.$$
: > "$new"
for input in "$@"; do
  case $input in
    *=*) echo "setting $input" >> "$new" ;;
    *)
      if [ ! -f "$input" ]; then
        echo "stamp: missing input $input" >&2
        rm -f "$new"
        exit 1
      fi
      sha256sum "$input" >> "$new"
      ;;
  esac
done
if cmp -s "$new" "$stamp"; then
  rm -f "$new"
else
  mv "$new" "$stamp"
  echo "stamp: inputs of $(basename "$stamp" .inputs) changed"
fi
