#!/usr/bin/env bash
# Fails when a tool of the flow is not installed
status=0
for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad klayout; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool" >&2
    status=1
  fi
done
exit $status
