#!/usr/bin/env bash
# ==================================================================
# free_space.sh : stop before a run when its folder's disk is short
# ==================================================================
# Usage: scripts/free_space.sh FOLDER MIN_MB
#
# A full disk fails Verilator's and the compiler's writes with messages
# that do not name the cause (a precompiled header or object file that
# "exited with 2"). This names it before any step runs. `make ci` writes
# about 0.8 GB under build/ in a clean clone; .ci/run asks for 3,000 MB.

set -uo pipefail

folder=${1:?usage: free_space.sh FOLDER MIN_MB}
min_mb=${2:?usage: free_space.sh FOLDER MIN_MB}

case $min_mb in
  ''|*[!0-9]*) echo "free_space: FAIL MIN_MB '$min_mb' is not a whole number of MB"; exit 2 ;;
esac

# df -P gives one line a file system; the fourth field is what is free
if ! avail_mb=$(df -Pm "$folder" 2> /dev/null | awk 'NR == 2 { print $4 }') \
   || [ -z "$avail_mb" ]; then
  echo "free_space: FAIL cannot read the free space of '$folder'"
  exit 2
fi

if [ "$avail_mb" -lt "$min_mb" ]; then
  echo "free_space: FAIL $avail_mb MB free on the disk of '$folder', $min_mb MB needed"
  exit 1
fi
echo "free_space: PASS $avail_mb MB free on the disk of '$folder', $min_mb MB needed"
