#!/bin/sh
# ==================================================================
# stamp.sh : rerun a flow stage when its inputs' content changes
# ==================================================================
# usage: stamp.sh STAMP RESULT SETTINGS INPUT... -- COMMAND...

stamp=$1
result=$2
settings=$3
shift 3

inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
shift

# A dry run (make -n) says whether the stage would run, and runs nothing.
flags=${MAKEFLAGS%% *}
case "$flags" in
  -*|*=*) dry=0 ;;
  *n*) dry=1 ;;
  *) dry=0 ;;
esac

for file in $inputs; do
  if [ ! -f "$file" ]; then
    if [ $dry = 1 ]; then
      echo "$(basename "$stamp"): would run, $file not built yet"
      exit 0
    fi
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done

hash=$( { printf '%s\n' "$settings"; for file in $inputs; do sha256sum "$file" | cut -d' ' -f1; done; } | sha256sum | cut -d' ' -f1)

if [ -f "$result" ] && [ "$hash" = "$(cat "$stamp" 2>/dev/null)" ]; then
  echo "$(basename "$stamp"): inputs unchanged, $(basename "$result") kept"
  exit 0
fi

if [ $dry = 1 ]; then
  echo "$(basename "$stamp"): would run, inputs changed"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@" || exit 1
echo "$hash" > "$stamp"
