#!/usr/bin/env bash
# ============================================================================
# sim.sh   Four-state simulation of a file list
# ============================================================================
# Usage: tools/sim.sh FILE_LIST TOP SEED [PLUSARGS...]
# The exit code is the simulator's own, which is 1 after $error.

set -euo pipefail

file_list=$1
top=$2
seed=$3
shift 3

exec nice poppy sim -f "$file_list" --top "$top" --seed "$seed" -nospecify --threads 1 "$@"
