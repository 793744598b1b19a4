#!/usr/bin/env bash
# Fails when a command that the flow runs is missing from this machine.
status=0
for command in signoff gatesyn laypnr eqcheck poppy openroad verilator; do
  if ! command -v "$command" > /dev/null; then
    echo "$command is not installed on this machine"
    status=1
  fi
done
exit $status
