#!/usr/bin/env bash
# Two-state bench build
set -u

# Build a bench binary with the simulator's Verilator-compatible front end. The arguments are
# Verilator's options, passed on unchanged; the binary lands where --Mdir and -o put it.
if [ $# -eq 0 ]; then
  echo "usage: tools/two_state_build.sh VERILATOR-OPTIONS... FILES..." >&2
  exit 2
fi
exec poppy verilate "$@"
