#!/usr/bin/env bash
# ECO rounds on sign-off's extraction

set -euo pipefail

start=${1:?usage: eco_rounds.sh ROUTED_RUN}
rounds=${ECO_ROUNDS:-3}
afresh_from=${ECO_AFRESH_FROM:-3}
config=${SIGNOFF_CONFIG:-signoff/venosa_nta.toml}
cpus=${CPUS:-0-7}
flow_build=build/flow
record=build/eco_rounds.txt
corners=(slow typical fast)
declare -A spef_names=([slow]=ss_100C_1v60 [typical]=tt_025C_1v80 [fast]=ff_n40C_1v95)
declare -A short_names=([slow]=ss [typical]=tt [fast]=ff)

fail() {
    echo "eco rounds: $*" >&2
    exit 1
}

if ! [[ $rounds =~ ^[1-9][0-9]*$ ]]; then
    fail "ECO_ROUNDS must be a whole number of rounds, not '$rounds'"
fi
if ! [[ $afresh_from =~ ^[1-9][0-9]*$ ]]; then
    fail "ECO_AFRESH_FROM must be a round number, not '$afresh_from'"
fi

# Extract a run with sign-off, which reads the database through build/flow/main.
extract() {
    local run=$1
    echo "eco rounds: sign-off's extraction of $run"
    rm -rf "$flow_build/main" "build/signoff/$run"
    ln -sfn "$run" "$flow_build/main"
    signoff run "$config" --only parasitics --out "build/signoff/$run"
    rm -f "$flow_build/main"
}

# Time a run at every corner on its extraction, one session per corner, and
# set figures[run,corner] to "setup setup_failing hold hold_failing
# transition capacitance" with slacks in ps.
declare -A figures
measure() {
    local run=$1 corner log status=0
    local logs=$flow_build/$run/logs/sky130hd/venosa_nta/base
    local -A pids
    echo "eco rounds: timing $run on sign-off's extraction"
    for corner in "${corners[@]}"; do
        PROJECT_ROOT=$PWD FLOW_RESULTS=$PWD/$flow_build/$run/results/sky130hd/venosa_nta/base \
            CHECK_CORNER=$corner CHECK_SPEF=$PWD/build/signoff/$run/parasitics/${spef_names[$corner]}.spef \
            taskset -c "$cpus" openroad -no_init -threads 1 -exit flow/venosa_nta/eco_check.tcl \
            > "$logs/eco_check_$corner.log" 2>&1 &
        pids[$corner]=$!
    done
    for corner in "${corners[@]}"; do
        if ! wait "${pids[$corner]}"; then
            echo "eco rounds: the $corner check of $run failed, see $logs/eco_check_$corner.log" >&2
            tail -n 5 "$logs/eco_check_$corner.log" >&2
            status=1
        fi
    done
    [[ $status -eq 0 ]] || exit 1

    local pattern='^eco check: ([a-z]+) setup (-?[0-9]+\.[0-9]{3}) ns ([0-9]+) failing, hold (-?[0-9]+\.[0-9]{3}) ns ([0-9]+) failing, ([0-9]+) transition, ([0-9]+) capacitance$'
    for corner in "${corners[@]}"; do
        log=$logs/eco_check_$corner.log
        local lines
        lines=$(grep '^eco check: [a-z]* setup' "$log" || true)
        if [[ $(grep -c . <<< "$lines") -ne 1 || ! $lines =~ $pattern || ${BASH_REMATCH[1]} != "$corner" ]]; then
            fail "no figures for $corner in $log: '$lines'"
        fi
        echo "  $lines"
        figures[$run,$corner]="$(picoseconds "${BASH_REMATCH[2]}") ${BASH_REMATCH[3]} $(picoseconds "${BASH_REMATCH[4]}") ${BASH_REMATCH[5]} ${BASH_REMATCH[6]} ${BASH_REMATCH[7]}"
    done

    # the clock-pin transition at tt
    log=$logs/eco_check_typical.log
    lines=$(grep '^eco check: typical clock transition' "$log" || true)
    pattern='^eco check: typical clock transition ([0-9]+\.[0-9]{2}) ps, ([0-9]+) of ([0-9]+) clock pins over 150 ps$'
    if [[ $(grep -c . <<< "$lines") -ne 1 || ! $lines =~ $pattern ]]; then
        fail "no clock transition figure in $log: '$lines'"
    fi
    echo "  $lines"
    figures[$run,clock]="${BASH_REMATCH[1]} ${BASH_REMATCH[2]}"
}

# The trunk report's segments off met3 and met4 beyond pin access, on a
# run's filled database, into trunks[run]
declare -A trunks
trunk_segments() {
    local run=$1 lines
    local log=$flow_build/$run/logs/sky130hd/venosa_nta/base/trunk_report.log
    local pattern='^trunk report: [0-9]+ trunk nets, ([0-9]+) segments \([0-9]+ pin access on met1 and met2\), ([0-9]+) failing'
    mkdir -p "$flow_build/$run/reports/trunks"
    PROJECT_ROOT=$PWD FLOW_RESULTS=$PWD/$flow_build/$run/results/sky130hd/venosa_nta/base FLOW_ODB=6_1_fill.odb \
        FLOW_REPORTS=$PWD/$flow_build/$run/reports/trunks \
        taskset -c "$cpus" openroad -no_init -threads 1 -exit flow/venosa_nta/trunk_report.tcl > "$log" 2>&1 || true
    lines=$(grep '^trunk report: [0-9]* trunk nets' "$log" || true)
    if [[ $(grep -c . <<< "$lines") -ne 1 || ! $lines =~ $pattern ]]; then
        fail "no trunk figure in $log: '$lines'"
    fi
    trunks[$run]="${BASH_REMATCH[2]} of ${BASH_REMATCH[1]}"
}

picoseconds() {
    local sign= value=$1
    if [[ $value == -* ]]; then
        sign=-
        value=${value#-}
    fi
    local whole=${value%.*} fraction=${value#*.}
    echo "$sign$((10#$whole * 1000 + 10#$fraction))"
}

nanoseconds() {
    local value=$1 sign=
    if ((value < 0)); then
        sign=-
        value=$((-value))
    fi
    printf '%s%d.%03d' "$sign" $((value / 1000)) $((value % 1000))
}

# Worst setup miss and worst hold miss over the corners, in ps, and the
# clock pins over the transition limit at tt. A slack that prints as zero on
# a failing endpoint counts as 1 ps, so that zero means met everywhere.
misses() {
    local run=$1 corner setup setup_failing hold hold_failing transition capacitance amount worst clock_over
    local setup_miss=0 hold_miss=0
    for corner in "${corners[@]}"; do
        read -r setup setup_failing hold hold_failing transition capacitance <<< "${figures[$run,$corner]}"
        if ((setup_failing > 0 || setup < 0)); then
            amount=$((setup < 0 ? -setup : 1))
            if ((amount > setup_miss)); then
                setup_miss=$amount
            fi
        fi
        if ((hold_failing > 0 || hold < 0)); then
            amount=$((hold < 0 ? -hold : 1))
            if ((amount > hold_miss)); then
                hold_miss=$amount
            fi
        fi
    done
    read -r worst clock_over <<< "${figures[$run,clock]}"
    echo "$setup_miss $hold_miss $clock_over"
}

summary() {
    local run=$1 corner setup setup_failing hold hold_failing transition capacitance worst clock_over text=
    for corner in "${corners[@]}"; do
        read -r setup setup_failing hold hold_failing transition capacitance <<< "${figures[$run,$corner]}"
        text+=" ${short_names[$corner]} $(nanoseconds "$setup")/$setup_failing $(nanoseconds "$hold")/$hold_failing $transition $capacitance"
    done
    read -r worst clock_over <<< "${figures[$run,clock]}"
    text+=" clock ${worst}ps/$clock_over trunk ${trunks[$run]}"
    echo "${text# }"
}

# rounds
mkdir -p build
{
    echo "# ECO rounds, at most $rounds, timed on sign-off's extraction at ss, tt and ff"
    echo "# each corner: setup worst slack (ns)/failing endpoints, hold likewise, transition and capacitance pins;"
    echo "# then the worst clock-pin transition at tt and the clock pins over 150 ps, and the trunk report's"
    echo "# segments off met3 and met4 beyond pin access of all trunk segments"
    echo "# rounds $afresh_from on route every signal net afresh, the earlier ones the nets beside the trunks"
    echo "# round input output routing | before | after | decision"
} > "$record"

extract "$start"
measure "$start"
trunk_segments "$start"
input=$start
best=
best_route=
best_clock=
best_miss=
for ((round = 1; round <= rounds; round++)); do
    output=eco$round
    route=corridors
    if ((round >= afresh_from)); then
        route=afresh
    fi
    echo "eco rounds: round $round of at most $rounds, $input to $output, routed $route"

    # A round that stops with an error gains nothing: the best round so far
    # goes on. The detailed router stopped on an assertion in its guide
    # processing in the second round of run m7.
    if ! ECO_ROUTE=$route make eco RUN="$output" ECO_FROM="$input" ECO_PARASITICS="build/signoff/$input/parasitics"; then
        [[ -n $best ]] || fail "round $round failed in make eco, and no earlier round can go on"
        decision="make eco failed (see $flow_build/$output/logs), $best goes on"
        echo "$round $input $output $route | $(summary "$input") | - | $decision" >> "$record"
        echo "eco rounds: round $round: $decision"
        break
    fi
    extract "$output"
    measure "$output"
    trunk_segments "$output"

    # The best round has the fewest clock pins over the transition limit,
    # and among those misses least in setup and hold together. The flow
    # output is never one, since it lacks the ECO's other repairs. Once a
    # round has routed afresh, only such rounds can be the best, since the
    # others leave the trunks off met3 and met4 (probe p7).
    read -r setup_before hold_before clock_before <<< "$(misses "$input")"
    read -r setup_after hold_after clock_after <<< "$(misses "$output")"
    if [[ -z $best ]] || [[ $route == afresh && $best_route != afresh ]] ||
            { [[ $route == "$best_route" ]] && ((clock_after < best_clock ||
            (clock_after == best_clock && setup_after + hold_after < best_miss))); }; then
        best=$output
        best_route=$route
        best_clock=$clock_after
        best_miss=$((setup_after + hold_after))
    fi

    # A round gains when it shrinks the setup or the hold miss or the clock
    # pins over the transition limit. Rounds go on until one routed afresh
    # has run, and the first such round is not weighed against its input,
    # which was routed the other way.
    change="setup miss $(nanoseconds "$setup_before") to $(nanoseconds "$setup_after") ns,"
    change+=" hold miss $(nanoseconds "$hold_before") to $(nanoseconds "$hold_after") ns,"
    change+=" clock pins over 150 ps $clock_before to $clock_after"
    last=1
    if [[ $route != afresh ]] && ((afresh_from <= rounds)); then
        decision="$change, next round (none routed afresh yet)"
        last=0
    elif ((setup_after + hold_after + clock_after == 0)); then
        decision="met at every corner"
    elif ((round == rounds)); then
        decision="$change, ECO_ROUNDS=$rounds reached"
    elif ((round == afresh_from || setup_after < setup_before || hold_after < hold_before ||
            clock_after < clock_before)); then
        decision="$change, next round"
        last=0
    else
        decision="$change, no gain"
    fi
    if ((last)); then
        decision+=", $best goes on"
    fi
    echo "$round $input $output $route | $(summary "$input") | $(summary "$output") | $decision" >> "$record"
    echo "eco rounds: round $round: $decision"
    if ((last)); then
        break
    fi
    input=$output
done

ln -sfn "$best" "$flow_build/main"
echo "eco rounds: $flow_build/main is $best"
cat "$record"
