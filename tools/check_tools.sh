#!/bin/bash
# Check the team's tools and print their versions
status=0
for command in gatesyn laypnr poppy eqcheck; do
  if command -v "$command" > /dev/null; then
    echo "check_tools: $command $("$command" --version 2>&1 | head -1)"
  else
    echo "check_tools: $command is missing"
    status=1
  fi
done
exit $status
