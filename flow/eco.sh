#!/bin/sh
# One pass of the routed-database ECO: extraction, repair, and the detailed route of
# the nets that the repair changed. Usage: flow/eco.sh clock|setup|hold
set -eu
pass=$1
dir=${PD_DIR:-build/pd}
case $pass in
  clock) from=route to=eco_clock ;;
  setup) from=eco_clock to=eco_setup ;;
  hold) from=eco_setup to=eco ;;
  *) echo "unknown pass $pass"; exit 1 ;;
esac

ECO_DB=$from openroad -exit -no_init flow/eco_spef.tcl

# SLACK BEFORE THE ECO
# Every mode at both corners, one session each, as sign-off will see them.
if [ "$pass" = clock ]; then
  for corner in SS FF; do
    for mode in func shift; do
      REPORT_DB=$dir/route.odb REPORT_SPEF=$dir/route.spef REPORT_CORNER=$corner REPORT_MODE=$mode \
        REPORT_FILE=$dir/reports/timing_route_${mode}_$corner.txt \
        openroad -exit -no_init flow/timing_report.tcl > $dir/logs/timing_route_${mode}_$corner.log 2>&1 &
    done
  done
  wait
  for corner in SS FF; do
    for mode in func shift; do
      test -s $dir/reports/timing_route_${mode}_$corner.txt || {
        tail -20 $dir/logs/timing_route_${mode}_$corner.log; exit 1; }
    done
  done
fi

# One round: the pass's script reads the database $1 (with its SPEF) and writes
# $2_placed.odb and $2_nets.txt, which flow/eco_route.sh routes into $3.odb.
round() {
  CLOCK_FROM=$1 CLOCK_TO=$2 openroad -exit -no_init flow/eco_$pass.tcl
  nets=$(cat $dir/$2_nets.txt)
  if [ "$nets" -eq 0 ]; then
    echo "the $pass repair changed no net"
    cp $dir/$2_placed.odb $dir/$3.odb
  else
    flow/eco_route.sh $2_placed $3
  fi
}

# The clock pass runs twice, the second time on the first round's routed and
# extracted database, because a moved group's new wires are known only once routed.
if [ "$pass" = clock ]; then
  round $from eco_clock_first eco_clock_first
  ECO_DB=eco_clock_first openroad -exit -no_init flow/eco_spef.tcl
  round eco_clock_first eco_clock $to
else
  round $from eco_$pass $to
fi
