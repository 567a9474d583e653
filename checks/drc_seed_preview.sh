#!/bin/bash
# Run from the project's root: checks/drc_seed_preview.sh SEED [SEED...]
set -u

folder=build/signoff-drc/preview
limit=900
mkdir -p "$folder"
status=0

below() {
    local child
    for child in $(ps -o pid= --ppid "$1"); do
        echo "$child"
        below "$child"
    done
}

for seed in "$@"; do
    out=$folder/seed$seed
    log=$folder/seed$seed.log
    rm -rf "$out"

    # START THE DRAW
    # setsid gives the run a process group of its own, led by its first process
    start=$(date +%s)
    setsid signoff run signoff/mcfi_section.toml --only drc --seed "$seed" -j 1 --out "$out" >"$log" 2>&1 &
    run=$!

    # STOP AT THE DECK
    # The window files are all written before the first windowK.log.cmd appears.
    stopped=no
    while kill -0 "$run" 2>/dev/null; do
        if compgen -G "$out/drc/window*.log.cmd" >/dev/null; then
            stopped=yes
            break
        fi
        if (( $(date +%s) - start > limit )); then
            echo "seed$seed: no deck after $limit s" | tee -a "$log"
            break
        fi
        sleep 1
    done
    # The run starts its tools in process groups of their own. Freeze its group first so that
    # nothing new is started, then stop the tools below it by their ids and the group itself.
    kill -STOP -- "-$run" 2>/dev/null
    tools=$(below "$run")
    [[ -n $tools ]] && kill -KILL $tools 2>/dev/null
    kill -KILL -- "-$run" 2>/dev/null
    wait "$run" 2>/dev/null
    seconds=$(( $(date +%s) - start ))
    if [[ $stopped != yes ]]; then
        echo "seed$seed: the run ended or hung before its deck started, see $log"
        status=1
        continue
    fi

    # KEEP THE WINDOW FILES
    # The exported database and the routing shapes take 260 MB a run and are not read again.
    rm -rf "$out/layout" "$out/routing"
    rm -f "$out"/drc/window*.log "$out"/drc/window*.lyrdb
    gzip -1 "$out"/drc/window*.gds
    count=$(ls "$out"/drc/window*.gds.gz | wc -l)
    echo "seed$seed: preview, $count window files, stopped after $seconds s" | tee -a "$log"
done
exit $status
