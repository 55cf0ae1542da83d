#!/usr/bin/env bash
# Installed tools that the flow, the benches and sign-off need
status=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator yosys klayout; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
