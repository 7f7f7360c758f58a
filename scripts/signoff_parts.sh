#!/bin/sh
# Runs the parts of make signoff in phases, the parts of a phase side by
# side, and prints each part's log and status at the end.
#
#   signoff_parts.sh DIR KEY NAME=COMMAND ... -- NAME=COMMAND ... -- ...
#
# DIR holds each part's log, exit status and key; KEY names the commit and
# any uncommitted change. A part that passed with the same key is not run
# again, so that a make signoff cut short goes on from where it stopped;
# once any part runs, every part of the later phases runs too, since they
# read what the earlier ones wrote. The exit status is 1 unless every part
# passed.

dir=$1
key=$2
shift 2
mkdir -p "$dir" || exit 1

fresh=0
names=""

# Start the parts of one phase, each in the background, and wait for them
run_phase() {
    ran=0
    for spec in "$@"; do
        name=${spec%%=*}
        command=${spec#*=}
        names="$names $name"
        if [ "$fresh" = 0 ] && [ "$(cat "$dir/$name.key" 2>/dev/null)" = "$key" ] \
            && [ "$(cat "$dir/$name.status" 2>/dev/null)" = 0 ]; then
            echo "part $name passed before with key $key, not run again"
            continue
        fi
        ran=1
        rm -f "$dir/$name.key" "$dir/$name.status" "$dir/$name.log"
        echo "part $name started $(date -u '+%Y-%m-%d %H:%M:%S UTC')"
        ( sh -c "$command" > "$dir/$name.log" 2>&1; echo $? > "$dir/$name.status"; echo "$key" > "$dir/$name.key" ) &
    done
    wait
    if [ "$ran" = 1 ]; then fresh=1; fi
}

phase=""
for arg in "$@"; do
    if [ "$arg" = "--" ]; then
        # shellcheck disable=SC2086
        eval "run_phase $phase"
        phase=""
    else
        quoted=$(printf '%s' "$arg" | sed "s/'/'\\\\''/g")
        phase="$phase '$quoted'"
    fi
done
if [ -n "$phase" ]; then eval "run_phase $phase"; fi

status=0
for name in $names; do
    echo "==== $name"
    cat "$dir/$name.log" 2>/dev/null || echo "(no log)"
done
for name in $names; do
    part_status=$(cat "$dir/$name.status" 2>/dev/null || echo missing)
    if [ "$part_status" = 0 ]; then
        echo "PASS signoff part $name (key $(cat "$dir/$name.key" 2>/dev/null))"
    else
        echo "FAIL signoff part $name (status $part_status)"
        status=1
    fi
done
exit $status
