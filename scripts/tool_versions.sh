#!/usr/bin/env bash
# ==================================================================
# tool_versions.sh : tools, binaries and host of a run
# ==================================================================

set -euo pipefail

threads=${1:?usage: tool_versions.sh NUM_CORES}

binary() {
  local path
  path=$(readlink -f "$(command -v "$1")")
  # openroad is a wrapper script around openroad.bin
  [[ -x ${path}.bin ]] && path=${path}.bin
  printf '%-10s %s  %s\n' "$1" "$(sha256sum "$path" | cut -c1-16)" "$path"
}

echo "threads    $threads"
echo "openroad   $(openroad -version 2>/dev/null | head -1)"
echo "yosys      $(yosys -V | head -1)"
echo "signoff    $(signoff --version 2>&1 | head -1)"
echo "klayout    $(klayout -v 2>/dev/null | head -1)"
binary openroad
binary yosys
binary signoff
echo "processor  $(lscpu | sed -n 's/^Model name: *//p') ($(nproc) cores)"
echo "kernel     $(uname -r)"
