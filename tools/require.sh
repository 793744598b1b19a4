#!/usr/bin/env bash
# Fails when a command, Python module or platform that make test or make signoff runs is missing.
status=0

# COMMANDS
# Sign-off, the team's four tools, OpenROAD, Verilator, Yosys, SymbiYosys and Yices come with
# the machine; rumur is Debian's package (apt-get install rumur).
for command in signoff gatesyn laypnr eqcheck poppy openroad verilator klayout rumur sby yosys yices-smt2 cc make \
               patch git timeout sha256sum md5sum python3; do
  if ! command -v "$command" > /dev/null; then
    echo "$command is not installed on this machine"
    status=1
  fi
done

# PYTHON MODULES
# Pillow and KLayout's module come from PyPI (python3 -m pip install Pillow klayout).
for module in PIL klayout.db tomllib; do
  if ! python3 -c "import $module" 2> /dev/null; then
    echo "python3 cannot import $module"
    status=1
  fi
done

# PLATFORM
if [ ! -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ]; then
  echo "OpenROAD-flow-scripts' ASAP7 platform is not under ${FLOW_HOME:-/opt/orfs/flow}/platforms"
  status=1
fi
exit $status
