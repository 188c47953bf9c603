#!/bin/sh
# ----------------------------------------------------------------------------
# removal_passes.sh  Repair cells of one prefix removed pass by pass
# ----------------------------------------------------------------------------
# usage: PNR=TOOL removal_passes.sh REVISION PREFIX BUILD OUT
set -e
: "${PNR:?PNR names the layout tool, as in tools/pnr.mk}"
revision=$1
prefix=${2:-rebuffer}
here=$(dirname "$(readlink -f "$0")")
out=$4
export PLATFORM_DIR=/opt/orfs/flow/platforms/asap7
export RESULTS_DIR=$out/scratch
export SDC_FILE=$(readlink -f "$here/../../constraints/gifu_tlb_func.sdc")
export PLACE_ODB=$3/pnr/4_place.odb
export CELL_PATTERN="^${prefix}[0-9]+\$"
mkdir -p "$RESULTS_DIR"

# Every tree out, then all but those that failed a limit of their own, then
# all but those that failed anything in the pass before, until none fails.
keep=""
for pass in 1 2 3 4; do
  export OUT_DIR=$out/removal/${prefix}_$pass KEEP_ROOTS=$keep
  mkdir -p "$OUT_DIR"
  "$PNR" -threads 2 -exit "$here/rebuffer_removal.tcl" > "$OUT_DIR/run.log" 2>&1
  case $pass in
    1) classes="capacitance fanout slew" ;;
    *) classes="capacitance fanout slew setup" ;;
  esac
  set -- --dir "$OUT_DIR" --keep $classes
  [ -n "$keep" ] && set -- "$@" --kept "$keep"
  python3 "$here/rebuffer_limits.py" "$@" | sed "s/^/pass $pass  /"
  keep=$OUT_DIR/keep.roots
done
