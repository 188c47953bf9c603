#!/bin/sh
# ----------------------------------------------------------------------------
# breakdown.sh  Cell, power and clock tree breakdown of one release layout
# ----------------------------------------------------------------------------
# usage: PNR=TOOL breakdown.sh REVISION [BUILD] [OUT]
set -e
: "${PNR:?PNR names the layout tool, as in tools/pnr.mk}"
revision=$1
here=$(dirname "$(readlink -f "$0")")
build=${2:-build/$revision}
out=${3:-build/breakdown/$revision}
lef=/opt/orfs/flow/platforms/asap7/lef
lefs="$lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
      $lef/fakeregfile_64x64.lef $lef/fakeram7_64x21.lef"
export PLATFORM_DIR=/opt/orfs/flow/platforms/asap7
export RESULTS_DIR=$out/scratch
export SDC_FILE=$(readlink -f "$here/../../constraints/gifu_tlb_func.sdc")
mkdir -p "$out/power" "$RESULTS_DIR"

# ---------------------------------------------------------------- repair cells
python3 "$here/stage_cells.py" --pnr "$build/pnr" --names "$out/stage_names.tsv" > "$out/stage_cells.txt"
python3 "$here/rebuffer_trees.py" --def "$build/pnr/4_place.def" --lef $lefs \
  --roots "$out/rebuffer_roots_place.tsv" > /dev/null
"$here/removal_passes.sh" "$revision" rebuffer "$build" "$out" > "$out/rebuffer_passes.txt"
"$here/removal_passes.sh" "$revision" load_slew "$build" "$out" > "$out/load_slew_passes.txt"
python3 "$here/rebuffer_cells.py" --passes "$out"/removal/rebuffer_1 "$out"/removal/rebuffer_2 \
  "$out"/removal/rebuffer_3 "$out"/removal/rebuffer_4 --roots "$out/rebuffer_roots_place.tsv" \
  --names "$out/stage_names.tsv" --out "$out/rebuffer_cells.tsv" > "$out/rebuffer_cells.txt"
python3 "$here/rebuffer_trees.py" --def "$build/pnr/4_place.def" --lef $lefs \
  --limits "$out/rebuffer_cells.tsv" > "$out/rebuffer_trees_place.txt"
python3 "$here/tie_cells.py" --def "$build/pnr/7_final.def" --lef $lefs > "$out/tie_cells.txt"

# ---------------------------------------------------------------- hold cells
python3 "$here/../hold/hold_paths.py" report --def "$build/pnr/7_final.def" --lef $lefs \
  --table "$out/hold_pins.tsv" > "$out/hold_paths.txt"

# ---------------------------------------------------------------- power at TT
SIGNOFF_DIR=$build/signoff/full OUT_DIR=$out/power NETLIST=$build/pnr/7_final.v \
  sta -no_splash -threads 1 -exit "$here/power_cells.tcl" > "$out/power/run.log" 2>&1
python3 "$here/power_units.py" --cells "$out/power/cells.tsv" \
  --reference "$build/signoff/full/power/instances.tsv" --def "$build/pnr/7_final.def" --lef $lefs \
  --limits "$out/rebuffer_cells.tsv" --stated-macro-mw 28.7 > "$out/power_units.txt"

# ---------------------------------------------------------------- clock tree
FINAL_ODB=$build/pnr/7_final.odb SPEF=$build/signoff/full/parasitics/SS.spef \
  OUT_FILE=$out/clock_arrival_ss.tsv "$PNR" -threads 1 -exit "$here/clock_arrival.tcl" \
  > "$out/clock_arrival.log" 2>&1
python3 "$here/clock_tree.py" --def "$build/pnr/7_final.def" --lef $lefs \
  --arrival "$out/clock_arrival_ss.tsv" --power "$out/power/cells.tsv" > "$out/clock_tree.txt"
