#!/usr/bin/env bash
# ============================================================================
# em_power_scaled.sh : the power virus four times over, solved again
# ============================================================================

# Usage: em_power_scaled.sh INSTANCE_POWER DATABASE CASE_DIR
# Writes CASE_DIR/power.tsv, a copy of the instance power with every total
# four times the real one, and solves both rails on it with the IR stage
# into CASE_DIR/ir. At four times the cell pins and rails of Metal1 carry
# more than the kit's limit, which the EM check must report on VDD.

set -u -o pipefail

power=$1
database=$2
case_dir=$3
threads=${CHECK_THREADS:-2}
scale=4

[[ -f $power && -r $power ]] || { echo "instance power $power is missing or unreadable"; exit 1; }
[[ -f $database && -r $database ]] || { echo "database $database is missing or unreadable"; exit 1; }
mkdir -p "$case_dir/ir"

# Instance power
awk -F'\t' -v OFS='\t' -v scale=$scale '
  NR == 1 {
    for (i = 1; i <= NF; i++) if ($i == "total_w") column = i
    if (!column) { print "no total_w column" > "/dev/stderr"; exit 1 }
    print
    next
  }
  { $column = sprintf("%.12g", $column * scale); print }' "$power" > "$case_dir/power.tsv" || exit 1

# Both rails
for rail in VDD VSS; do
  IR_NET=$rail IR_ODB=$database IR_POWER=$case_dir/power.tsv IR_DIR=$case_dir/ir IR_THREADS=$threads \
    openroad -exit -no_init -no_splash -threads "$threads" flow/ir.tcl > "$case_dir/ir/$rail.log" 2>&1 \
    || { tail -n 20 "$case_dir/ir/$rail.log"; exit 1; }
  echo "$rail solved, $(grep -m1 '^core power' "$case_dir/ir/$rail.rpt")"
done
