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
prove() {
    start=$(date +%s)
    status=0
    (cd "$run" && "$EQUIV_TOOL" --config "$1" > "$2" 2>&1) || status=$?
    seconds=$(( $(date +%s) - start ))
    if [ "$status" -eq 0 ]; then
        grep -h 'Verdict' "$run/$2" | sed 's/^.*\] //'
    else
        tail -30 "$run/$2"
    fi
    echo "equiv: $3, exit $status after $seconds s, in $run"
    return "$status"
}

# With VIA, the RTL is proved against that netlist, and the netlist against the given one. Timing
# repair after placement restructures the rotators' multipliers so far that a direct proof of the
# routed netlist runs out of time, while both steps take a minute or two.
if [ -z "${VIA:-}" ]; then
    prove job.yaml eqcheck.out "$netlist against the RTL"
    exit $?
fi
test -f "$VIA" || { echo "equiv: missing $VIA"; exit 1; }
python3 "$(dirname "$0")/drop_ports.py" "$VIA" "$top" $REMOVE_PORTS > "$run/in/via.v"
sed -i "s|'in/net.v'|'in/via.v'|" "$run/job.yaml"
sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$THREADS|" \
    -e "s|@BUDGET@|$BUDGET|" "$(dirname "$0")/equiv_netlists_job.yaml.in" > "$run/netlists.yaml"
prove job.yaml eqcheck.out "$VIA against the RTL" || exit $?
prove netlists.yaml netlists.out "$netlist against $VIA"
