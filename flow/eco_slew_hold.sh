#!/bin/sh
# The hold pass after the clock slew split (flow/eco_slew_hold.tcl), in the steps of
# flow/eco.sh: extraction of the split's database, repair at FF, and the detailed route
# of the nets that the repair changed.
set -eu
dir=${PD_DIR:-build/pd}
ECO_DB=eco_slew openroad -exit -no_init flow/eco_spef.tcl
openroad -exit -no_init flow/eco_slew_hold.tcl
nets=$(cat $dir/eco_slew_hold_nets.txt)
if [ "$nets" -eq 0 ]; then
  echo "the hold pass after the split changed no net"
  cp $dir/eco_slew_hold_placed.odb $dir/eco_slew_hold.odb
else
  flow/eco_route.sh eco_slew_hold_placed eco_slew_hold
fi
