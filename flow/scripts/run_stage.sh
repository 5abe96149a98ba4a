#!/bin/sh
set -e
stage=$1
: "${PROJECT_DIR:=$(cd "$(dirname "$0")/../.." && pwd)}"
: "${BUILD_DIR:=$PROJECT_DIR/build/flow}"
: "${STAGE_THREADS:=8}"
: "${FLOW_HOME:=/opt/orfs/flow}"
export PROJECT_DIR BUILD_DIR STAGE_THREADS FLOW_HOME
export TMPDIR=/tmp
mkdir -p "$BUILD_DIR/logs"
log="$BUILD_DIR/logs/$stage${FLOW_MODE:+_$FLOW_MODE}${ECO_ROUND:+_$ECO_ROUND}.log"
case "$stage" in
  picture)
    "${PYTHON_EXE:-python3}" "$PROJECT_DIR/flow/scripts/picture.py" "$BUILD_DIR/10_final.def" "$PROJECT_DIR/doc/layout.png" 2>&1 | tee "$log" ;;
  *)
    openroad -no_init -no_splash -exit -threads "$STAGE_THREADS" "$PROJECT_DIR/flow/scripts/$stage.tcl" 2>&1 | tee "$log"
    status=$(grep -c -E '^\[ERROR|^Error' "$log" || true)
    [ "$status" -eq 0 ] || { echo "stage $stage failed, see $log" >&2; exit 1; }
    # A constraint that names nothing is an error, not a warning.
    unmatched=$(grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' "$log" || true)
    [ -z "$unmatched" ] || { echo "$unmatched" >&2; echo "stage $stage: a constraint matches nothing" >&2; exit 1; } ;;
esac
