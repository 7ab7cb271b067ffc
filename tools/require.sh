#!/usr/bin/env bash
set -u
status=0
for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad sta yosys klayout; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool" >&2
    status=1
  fi
done
exit $status
