#!/bin/sh
# Equivalence of a netlist with the RTL: equiv.sh TOP NETLIST STAGES BUILD RTL...
set -eu
top=$1
netlist=$2
stages=$3
build=$4
shift 4

test $# -gt 0 || { echo "equiv: no RTL files"; exit 1; }
for input in "$netlist" "$stages/ladder.txt" "$@"; do
    test -f "$input" || { echo "equiv: missing $input"; exit 1; }
done
for tool in "$REF_TOOL" "$EQUIV_TOOL"; do
    command -v "$tool" > /dev/null || { echo "equiv: $tool not found"; exit 1; }
done

# The checker takes no path through a symbolic link and no input in its own
# folder, so it runs in the resolved build folder with its inputs in in/.
mkdir -p "$build"
run=$(readlink -f "$build")/$(basename "$netlist" .v)
rm -rf "$run"
mkdir -p "$run/in"

# Libraries, macros last
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
for macro in $MACROS; do
    libraries="$libraries $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done
library_options=
liberty=
for library in $libraries; do
    library_options="$library_options --lib $library"
    liberty="$liberty${liberty:+, }'$library'"
done

# Reference from the RTL, without the ports that the netlist copy drops
port_options=
for port in $REMOVE_PORTS; do
    port_options="$port_options --remove-port $port"
done
"$REF_TOOL" ref --top "$top" $library_options $port_options --threads "$THREADS" \
    --findings "$run/in/ref.findings" -o "$run/in/ref.v" "$@" > "$run/ref.log" 2>&1 \
    || { tail -20 "$run/ref.log"; exit 1; }

# Netlist copy and synthesis stages
python3 "$(dirname "$0")/drop_ports.py" "$netlist" "$top" $REMOVE_PORTS > "$run/in/net.v"
cp -r "$stages" "$run/in/stages"

sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$THREADS|" \
    -e "s|@BUDGET@|$BUDGET|" "$(dirname "$0")/equiv_job.yaml.in" > "$run/job.yaml"

# Only exit 0 is a pass. Exit 2 (no answer) can hide a real difference.
start=$(date +%s)
status=0
(cd "$run" && "$EQUIV_TOOL" --config job.yaml > eqcheck.out 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
if [ "$status" -eq 0 ]; then
    grep -h 'Verdict' "$run/eqcheck.out" | sed 's/^.*\] //'
else
    tail -30 "$run/eqcheck.out"
fi
echo "equiv: $netlist against the RTL, exit $status after $seconds s, in $run"
exit "$status"
