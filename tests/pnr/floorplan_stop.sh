#!/usr/bin/env bash
# Floorplan stop on overlapping macros
set -u
cd "$(dirname "$0")/../.."

# Take the router command from the environment, as the value of the
# router's variable in tools/pnr.mk, so that this script names no tool.
router="${PNR_ROUTER:?set PNR_ROUTER to the router command that tools/pnr.mk names}"
run_dir="${FP_STOP_RUN:-build/kpse_tall/pnr/floorplan_stop}"
netlist=build/kpse_tall/synth/kpse.v
pins=flow/kpse_tall.pins
log="$run_dir/1_floorplan.log"

# check the inputs
if [ ! -f "$netlist" ]; then
  echo "floorplan stop: FAIL, no netlist at $netlist"
  exit 1
fi
mkdir -p "$run_dir"
rm -f "$run_dir"/1_floorplan.*

# At 0.39 of the core width the queue stands at 49.68 um, 0.56 um east of
# the west statistics bank and beside it from 114.7 um up, inside the
# bank's 2.16 um halo. A share that puts the queue on the bank itself is
# refused by the router's own placement command before the floorplan's
# check is reached, so that case shows nothing of the check.
sed 's/^set queue_x_fraction .*/set queue_x_fraction 0.39/' flow/grade_kpse_tall.tcl > "$run_dir/grade.tcl"
if ! grep -qx 'set queue_x_fraction 0.39' "$run_dir/grade.tcl"; then
  echo "floorplan stop: FAIL, flow/grade_kpse_tall.tcl sets no queue_x_fraction"
  exit 1
fi
echo "floorplan stop: the derivative with queue_x_fraction 0.39, log in $log"

# run the floorplan stage as make runs it
PNR_RUN="$run_dir" PNR_NETLIST="$netlist" PNR_GRADE_SETTINGS="$run_dir/grade.tcl" PNR_PIN_FILE="$pins" \
  PNR_SDC_LAYOUT=constraints/kpse_flow.sdc PNR_SDC_FUNC=constraints/kpse_func.sdc PNR_HOOKS=tools/pnr_hooks \
  $router -exit flow/1_floorplan.tcl > "$log" 2>&1
status=$?
grep -E '^(core|macro)[: ]' "$log"
tail -1 "$log"

# the stage must stop, and on the overlap
if [ $status -eq 0 ]; then
  echo "floorplan stop: FAIL, the stage finished with the queue in a bank's halo"
  exit 1
fi
if ! grep -q 'floorplan: macros .* stand within a halo of each other' "$log"; then
  echo "floorplan stop: FAIL, the stage stopped (status $status) without the overlap message"
  exit 1
fi
echo "floorplan stop: PASS, the stage stopped with status $status on the overlap"
