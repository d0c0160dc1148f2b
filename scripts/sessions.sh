#!/bin/sh
# Runs sta sessions side by side, one a line of standard input: its log file,
# then its variables. Stops at the first that fails and shows its log's end.
# usage: scripts/sessions.sh SCRIPT JOBS < LIST
script=$1
jobs=$2
test -f "$script" || { echo "sessions: no script $script"; exit 2; }
xargs -P "$jobs" -L 1 sh -c '
    log=$1
    shift
    env "$@" sta -no_init -exit '"$script"' > "$log" 2>&1 && exit 0
    echo "sessions: failed, $log:"
    tail -5 "$log"
    exit 255
' session
