#!/bin/sh
# Respin netlist equivalence

set -u
cd "$(dirname "$0")/.."
BUILD_DIR=${BUILD_DIR:-build/autoharp_nat_a1}
A0_DIR=${A0_DIR:-build/autoharp_nat}
PYTHON_EXE=${PYTHON_EXE:-/opt/eda/bin/python3}

# Prove the layout netlist equal to the patched RTL's, register by register
# The fault case takes A0's netlist as the reference, which the respin must differ from.
# The scan outputs are left out because a synthesized netlist stitches no chains.
if [ "${1:-}" = "--fault" ]; then
  echo "Comparing $BUILD_DIR/7_final.v with A0's netlist, which must differ"
  exec "$PYTHON_EXE" scripts/eco_equiv.py --ignore-output scan_out --expect-fail \
    --work "$BUILD_DIR/equiv_fault" "$A0_DIR/1_synth.v" "$BUILD_DIR/7_final.v"
fi
echo "Comparing $BUILD_DIR/7_final.v with $BUILD_DIR/1_synth.v"
exec "$PYTHON_EXE" scripts/eco_equiv.py --ignore-output scan_out \
  --work "$BUILD_DIR/equiv" "$BUILD_DIR/1_synth.v" "$BUILD_DIR/7_final.v"
