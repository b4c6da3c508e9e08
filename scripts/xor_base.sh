#!/bin/sh
# Respin base-layer XOR

set -u
cd "$(dirname "$0")/.."
BUILD_DIR=${BUILD_DIR:-build/autoharp_nat_a1}
A0_DIR=${A0_DIR:-build/autoharp_nat}
PYTHON_EXE=${PYTHON_EXE:-/opt/eda/bin/python3}
threads=${THREADS:-4}

# Compare the respin with A0, or A0 with a copy that has one cell moved
if [ "${1:-}" = "--fault" ]; then
  echo "Comparing $A0_DIR/7_final.gds with a copy that has one cell moved"
  exec "$PYTHON_EXE" scripts/xor_base_layers.py --fault --threads "$threads" "$A0_DIR/7_final.gds"
fi
echo "Comparing $BUILD_DIR/7_final.gds with $A0_DIR/7_final.gds"
exec "$PYTHON_EXE" scripts/xor_base_layers.py --threads "$threads" "$A0_DIR/7_final.gds" "$BUILD_DIR/7_final.gds"
