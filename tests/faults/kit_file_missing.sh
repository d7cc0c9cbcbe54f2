#!/usr/bin/env bash
# ==================================================================
# kit_file_missing.sh : platform set-up stops on a missing kit file
# ==================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

kit=${PLATFORM_KIT:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}
vt=$(sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)
macros=$(sed -n 's/^AGG_MACROS *= *//p' flow/config.mk)
work=$(mktemp -d /tmp/kit_file_missing.XXXXXX)
trap 'rm -rf "$work"' EXIT

# The kit copy is a tree of links, so each case costs no disk space.
setup() {
  python3 flow/tech/setup_platform.py "$work/platform" --kit "$work/kit" \
    --vt "$vt" --macros "$macros" --m7-phase 2 > "$work/log" 2>&1
}

failures=0

# Whole copy builds
cp -rs "$kit" "$work/kit"
if setup; then
  echo "ok   whole kit copy builds"
else
  echo "FAIL whole kit copy does not build:"; cat "$work/log"; failures=$((failures + 1))
fi

# One file removed at a time
for file in config.mk \
            openRoad/make_tracks.tcl \
            lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
            lef/fakeram_256x64.lef \
            rcx_patterns.rules; do
  rm -rf "$work/kit" "$work/platform"
  cp -rs "$kit" "$work/kit"
  rm "$work/kit/$file"
  if setup; then
    echo "FAIL set-up ran without $file"; failures=$((failures + 1))
  elif ! grep -q "^setup_platform: .*$work/kit/$file" "$work/log"; then
    echo "FAIL set-up stopped without naming $file:"; cat "$work/log"; failures=$((failures + 1))
  else
    echo "ok   $(tail -n 1 "$work/log")"
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "kit_file_missing: FAIL, $failures cases"
  exit 1
fi
echo "kit_file_missing: PASS"
