#!/bin/bash
# Install and check the build's dependencies
set -euo pipefail

# Debian packages that the checks use
packages=(make patch python3 python3-yaml python3-numpy git fonts-dejavu-core)
missing=()
for package in "${packages[@]}"; do
  dpkg -s "$package" > /dev/null 2>&1 || missing+=("$package")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "install_deps: installing ${missing[*]}"
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${missing[@]}"
fi

# Check the installed design tools
status=0
for command in signoff verilator yosys openroad klayout; do
  if command -v "$command" > /dev/null; then
    echo "install_deps: found $command"
  else
    echo "install_deps: $command is missing"
    status=1
  fi
done
for variable in FLOW_HOME PDK_ROOT; do
  if [ -z "${!variable:-}" ] || [ ! -d "${!variable}" ]; then
    echo "install_deps: $variable does not name a folder"
    status=1
  fi
done
tools/check_tools.sh || status=1
exit $status
