# FLOW SETTINGS
# The platform where the machine keeps it, the design description and the tool
# environment. abc hangs where TERM is unset or TMPDIR is long.
FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
export FLOW_HOME DESIGN_JSON
export TMPDIR := /tmp
export TERM := xterm
