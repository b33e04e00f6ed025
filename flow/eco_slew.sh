#!/bin/sh
# The clock slew pass after the setup trim (flow/eco_slew.tcl), in the steps of
# flow/eco.sh: extraction of the trim's database, the split of slow register clock
# nets, and the detailed route of the nets that the split changed.
set -eu
dir=${PD_DIR:-build/pd}
ECO_DB=eco_trim openroad -exit -no_init flow/eco_spef.tcl
openroad -exit -no_init flow/eco_slew.tcl
nets=$(cat $dir/eco_slew_nets.txt)
if [ "$nets" -eq 0 ]; then
  echo "the slew pass changed no net"
  cp $dir/eco_slew_placed.odb $dir/eco_slew.odb
else
  flow/eco_route.sh eco_slew_placed eco_slew
fi
