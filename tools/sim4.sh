#!/usr/bin/env bash
# Four-state simulation
#
#   tools/sim4.sh FILELIST TOP TIMESCALE [plusargs...]

set -u
filelist=$1
top=$2
timescale=$3
shift 3

poppy sim -f "$filelist" --timescale "$timescale" --top "$top" --seed 1 --threads 4 --build-threads 4 "$@"
