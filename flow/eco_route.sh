#!/bin/sh
# Runs flow/eco_route.tcl until the router no longer stops on a pin without access.
# Usage: flow/eco_route.sh INPUT OUTPUT, database names without .odb.
set -u
dir=${PD_DIR:-build/pd}
export ECO_IN=$1 ECO_OUT=$2
mkdir -p "$dir/logs"
# Two pins stopped every ECO route of runs h1 and h5 on their first attempts, on nets
# that no pass had touched, and each stop cost about ten minutes. Their nets are
# cleared before the first attempt; a pin that still stops the router is added below.
cat > "$dir/${ECO_OUT}_clear.txt" <<'PINS'
u_refill/acc\[374\]$_DFF_P_/D
u_qctl/order\[3327\]$_DFF_P_/SE
PINS
for attempt in 1 2 3 4 5; do
  log="$dir/logs/${ECO_OUT}_route_$attempt.log"
  if openroad -exit -no_init flow/eco_route.tcl > "$log" 2>&1; then
    cat "$log"
    exit 0
  fi
  pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$pins" ]; then
    tail -20 "$log"
    exit 1
  fi
  echo "attempt $attempt stopped on pins without access: $pins"
  echo "$pins" >> "$dir/${ECO_OUT}_clear.txt"
done
echo "detailed route of $ECO_OUT still stops after 5 attempts"
exit 1
