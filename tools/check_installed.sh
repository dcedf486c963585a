#!/usr/bin/env bash
# Check that the tools of the flow are installed
status=0
for tool in signoff gatesyn laypnr eqcheck poppy verilator; do
  if ! command -v $tool > /dev/null; then
    echo "tools: $tool is not installed on this machine"
    status=1
  fi
done
exit $status
