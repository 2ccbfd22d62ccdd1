#!/bin/sh
# Four-state run of the testbench with a random start of the design's registers:
# sim_bench.sh TOP DUT SEED FILE... -- PLUSARG...
top=$1
dut=$2
seed=$3
shift 3
files=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    files="$files $1"
    shift
done
[ "$1" = "--" ] && shift
exec "${SIM_TOOL:-poppy}" sim -DFUNCTIONAL $files --top "$top" --seed "$seed" \
    --two-state=random:"$seed" --two-state-module "$dut" "$@"
