#!/usr/bin/env bash
# Build and sign off the seven releases that the tree builds (make signoff)
#
# One chain builds the releases in order, since each starts from an earlier
# one's synthesis or layout. Two lanes sign them off side by side as their
# builds end, each release with the sign-off command and then its own
# checks, so that at most two sign-offs hold memory at a time. Every step
# runs even if another fails. The final DEFs are then checked against
# runs/release_defs.sha256, and the run's time, peak memory and disk use are
# written to build/signoff_resources.txt.
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-4}
flags=${SIGNOFF_FLAGS:-}
min_free_gb=${SIGNOFF_MIN_FREE_GB:-60}
make=${MAKE:-make}
mkdir -p build

# release, build targets, build folder, sign-off configuration, own checks, summary of the own checks
releases=(
    "1.0|finish views|build/release_1_0|signoff/channel_tracker.toml|own-checks|build/checks/summary.txt"
    "1.1|noise-views|build/noise|signoff/channel_tracker_noise.toml|own-checks-noise|build/noise/checks/summary.txt"
    "1.2|recovery-views|build/recovery|signoff/channel_tracker_recovery.toml|own-checks-recovery|build/recovery/checks/summary.txt"
    "1.3|gating-views|build/sram_gating|signoff/channel_tracker_sram_gating.toml|own-checks-gating|build/sram_gating/checks/summary.txt"
    "1.4|spares-views|build/spares|signoff/channel_tracker_spares.toml|own-checks-spares|build/spares/checks/summary.txt"
    "1.6|repairs-views|build/repairs|signoff/channel_tracker_repairs.toml|own-checks-repairs|build/repairs/checks/summary.txt"
    "1.7|mends-views|build/mends|signoff/channel_tracker_mends.toml|own-checks-mends|build/mends/checks/summary.txt"
)
lanes=("1.0 1.2 1.4 1.7" "1.1 1.3 1.6")

field() {
    local release=$1 index=$2 entry
    for entry in "${releases[@]}"; do
        if [ "${entry%%|*}" = "$release" ]; then
            echo "$entry" | cut -d '|' -f "$index"
            return
        fi
    done
}

tag() {
    echo "${1/./_}"
}

# free disk
free_gb=$(df -BG --output=avail build/ | tail -n 1 | tr -dc '0-9')
if [ -z "$free_gb" ] || [ "$free_gb" -lt "$min_free_gb" ]; then
    echo "signoff: ${free_gb:-unknown} GB free under build/, at least $min_free_gb GB needed"
    exit 1
fi
echo "signoff: $free_gb GB free under build/ at the start"

# resources, sampled every 30 s
resources=build/signoff_resources.tsv
start=$SECONDS
used_at_start=$(df -BM --output=used build/ | tail -n 1 | tr -dc '0-9')
echo -e "seconds\tmemory_used_mb\tdisk_used_mb" > "$resources"
(
    while true; do
        memory=$(awk '/^MemTotal:/ {total = $2} /^MemAvailable:/ {free = $2} END {print int((total - free) / 1024)}' /proc/meminfo)
        disk=$(df -BM --output=used build/ | tail -n 1 | tr -dc '0-9')
        echo -e "$((SECONDS - start))\t$memory\t$((disk - used_at_start))" >> "$resources"
        sleep 30
    done
) &
sampler=$!

# builds, in order
for release in 1.0 1.1 1.2 1.3 1.4 1.6 1.7; do
    folder=$(field "$release" 3)
    rm -f "$folder/make.status"
done
(
    for release in 1.0 1.1 1.2 1.3 1.4 1.6 1.7; do
        folder=$(field "$release" 3)
        mkdir -p "$folder"
        begin=$SECONDS
        # shellcheck disable=SC2046
        $make $(field "$release" 2) > "$folder/make.log" 2>&1
        code=$?
        echo "build of release $release: exit $code after $((SECONDS - begin)) s" >> build/signoff_builds.log
        echo "$code" > "$folder/make.status"
    done
) &
builder=$!
: > build/signoff_builds.log

# sign-off lanes
lane() {
    local status=0 release folder config checks log
    for release in $1; do
        folder=$(field "$release" 3)
        config=$(field "$release" 4)
        checks=$(field "$release" 5)
        log=build/signoff_$(tag "$release").log
        while [ ! -s "$folder/make.status" ]; do
            sleep 20
        done
        if [ "$(cat "$folder/make.status")" = 0 ]; then
            begin=$SECONDS
            signoff run "$config" -j "$jobs" $flags > "$log" 2>&1 || status=1
            echo "sign-off of release $release: $((SECONDS - begin)) s" >> build/signoff_lanes.log
            begin=$SECONDS
            $make "$checks" > "build/own_checks_$(tag "$release").log" 2>&1 || status=1
            echo "own checks of release $release: $((SECONDS - begin)) s" >> build/signoff_lanes.log
        else
            tail -n 30 "$folder/make.log"
            echo "SIGNOFF FAIL $(basename "$config" .toml): release $release did not build, see $folder/make.log" > "$log"
            status=1
        fi
    done
    return $status
}

: > build/signoff_lanes.log
pids=()
for releases_of_lane in "${lanes[@]}"; do
    lane "$releases_of_lane" &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
wait "$builder"
for release in 1.0 1.1 1.2 1.3 1.4 1.6 1.7; do
    [ "$(cat "$(field "$release" 3)/make.status" 2>/dev/null)" = 0 ] || status=1
done
kill "$sampler" 2>/dev/null
wait "$sampler" 2>/dev/null

sha256sum -c runs/release_defs.sha256 > build/release_defs.log 2>&1 || status=1
peak_memory=$(awk 'NR > 1 && $2 > peak {peak = $2} END {printf "%.1f", peak / 1024}' "$resources")
peak_disk=$(awk 'NR > 1 && $3 > peak {peak = $3} END {printf "%.1f", peak / 1024}' "$resources")
{
    echo "time: $((SECONDS - start)) s"
    echo "peak memory in use on the machine: $peak_memory GB"
    echo "peak disk used beyond the start: $peak_disk GB"
    echo "free disk at the start: $free_gb GB"
} > build/signoff_resources.txt

echo
for release in 1.0 1.1 1.2 1.3 1.4 1.6 1.7; do
    echo "release $release: $(tail -n 1 "build/signoff_$(tag "$release").log")"
    echo "release $release own checks: $(tail -n 1 "$(field "$release" 6)" 2>/dev/null || echo not run)"
done
echo "final DEFs of the releases against runs/release_defs.sha256:"
sed 's/^/  /' build/release_defs.log
sed 's/^/  /' build/signoff_builds.log build/signoff_lanes.log build/signoff_resources.txt
exit $status
