#!/bin/bash
# packages that the build and the checks use beyond the machine image
set -eu
need=()
command -v rumur >/dev/null || need+=(rumur)
command -v patch >/dev/null || need+=(patch)
if [ ${#need[@]} -gt 0 ]; then
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${need[@]}"
fi
for tool in verilator yosys openroad signoff; do
  command -v "$tool" >/dev/null || { echo "missing: $tool"; exit 1; }
done
