#!/bin/sh
# Whole sign-off of revisions A and B and the speed grade B146, each followed by the own checks that
# sign-off does not make. Called by 'make signoff' once the layouts and hand-offs are built.
#
# Usage: full_signoff.sh "SIGNOFF_OPTIONS" CONFIG_A "CHECKS_A" CONFIG_B "CHECKS_B" CONFIG_B146 "CHECKS_B146"
#
# The sequence lives here, outside the Makefile's recipe, because make runs any recipe line that
# names $(MAKE) even under 'make -n': with this script as a line of its own, 'make -n signoff' prints
# the call and starts nothing. Every step runs, and the exit status is 1 if any failed.
if [ $# -ne 7 ]; then
    echo "full_signoff.sh: 7 arguments expected, $# given" >&2
    exit 2
fi
options=$1
shift
make_command=${SIGNOFF_MAKE:-make}
status=0
for out in build/signoff_full build/signoff_full_b build/signoff_full_b146; do
    config=$1
    checks=$2
    shift 2
    # shellcheck disable=SC2086
    signoff run "$config" $options --out "$out" || status=1
    # shellcheck disable=SC2086
    $make_command --no-print-directory -k $checks || status=1
done
exit $status
