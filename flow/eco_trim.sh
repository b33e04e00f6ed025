#!/bin/sh
# The setup trim after the hold pass (flow/eco_trim.tcl), in the steps of flow/eco.sh:
# extraction of the hold pass's database, repair, and the detailed route of the nets
# that the repair changed.
set -eu
dir=${PD_DIR:-build/pd}
ECO_DB=eco openroad -exit -no_init flow/eco_spef.tcl
openroad -exit -no_init flow/eco_trim.tcl
nets=$(cat $dir/eco_trim_nets.txt)
if [ "$nets" -eq 0 ]; then
  echo "the trim repair changed no net"
  cp $dir/eco_trim_placed.odb $dir/eco_trim.odb
else
  flow/eco_route.sh eco_trim_placed eco_trim
fi
