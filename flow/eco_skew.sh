#!/bin/sh
# The last clock pass, on the database after the clock slew split and its hold pass.
# The slew split (flow/eco_slew.tcl) copies a register gate or a leaf buffer and hangs
# the copy on the same parent net, judging the split by slew alone. A copy that drives
# a few registers clocks them early: on run h8 slew_split_0 took 3 registers 43.9 ps
# before the mean of clk_core (241.6 ps against 285.7 ps at SS), and the domain's skew
# rose from 78.5 ps to 86.1 ps. This stage runs the routed clock pass of the clock
# ECO (flow/eco_clock.tcl) again on that database, in two rounds as flow/eco.sh does,
# and then repairs hold at FF on the extracted wires of the result
# (flow/eco_skew_hold.tcl), since a moved group shifts the hold of its registers.
set -eu
dir=${PD_DIR:-build/pd}

ECO_DB=eco_slew_hold openroad -exit -no_init flow/eco_spef.tcl

# One clock round: reads $1.odb with its SPEF, routes the changed nets into $3.odb.
round() {
  CLOCK_FROM=$1 CLOCK_TO=$2 openroad -exit -no_init flow/eco_clock.tcl
  nets=$(cat $dir/$2_nets.txt)
  if [ "$nets" -eq 0 ]; then
    echo "the clock pass after the split changed no net"
    cp $dir/$2_placed.odb $dir/$3.odb
  else
    flow/eco_route.sh $2_placed $3
  fi
}

round eco_slew_hold eco_skew_first eco_skew_first
ECO_DB=eco_skew_first openroad -exit -no_init flow/eco_spef.tcl
round eco_skew_first eco_skew_clock eco_skew_clock
ECO_DB=eco_skew_clock openroad -exit -no_init flow/eco_spef.tcl

openroad -exit -no_init flow/eco_skew_hold.tcl
nets=$(cat $dir/eco_skew_nets.txt)
if [ "$nets" -eq 0 ]; then
  echo "the hold pass after the clock pass changed no net"
  cp $dir/eco_skew_placed.odb $dir/eco_skew.odb
else
  flow/eco_route.sh eco_skew_placed eco_skew
fi
