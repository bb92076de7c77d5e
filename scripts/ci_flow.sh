#!/bin/sh
# Flow through placement for CI, with the checks that the placed design must pass
set -eu
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/witham_ite}
placed=$build/3_place.odb
checks=$build/ci
platform_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
threads=${NUM_THREADS:-8}
started=$(date +%s)

step() {
    echo "ci_flow: $1 at $(( $(date +%s) - started )) s"
}

# Sources
if [ ! -f design.json ]; then
    echo "ci_flow: design.json is missing, so there is no source list"
    exit 1
fi
mkdir -p "$checks"

# The checks need a legal placement, not a repaired one, and setup repair on RTL far from timing runs for hours.
make -f flow/flow.mk BUILD_DIR="$build" NUM_THREADS="$threads" SKIP_SETUP_REPAIR=1 place
step "placed"

# Constraints in each mode, then macros and supplies, on the placed database
for mode in func shift layout; do
    log=$checks/placed_checks.$mode.log
    MODE=$mode PLACED=$placed PLATFORM_DIR=$platform_dir BUILD_DIR=$build \
        openroad -exit -no_init -no_splash -threads 2 flow/scripts/check_placed.tcl > "$log" 2>&1 || {
        grep -v "STA-1212" "$log" | tail -40
        echo "ci_flow: $mode checks failed"
        exit 1
    }
    # A constraint that matches nothing is only a warning in the timer
    if grep -E "STA-[0-9]+\].*(not found|matched no|matches no)" "$log"; then
        echo "ci_flow: a constraint matches nothing in $mode"
        exit 1
    fi
    echo "ci_flow: $mode checks passed"
done
step "checked"

signoff run "${SIGNOFF_CONFIG:-signoff/witham_ite.toml}" --early "$placed" --out "${SIGNOFF_OUT:-build/signoff/early}"
step "early sign-off"

CHECK_DB=$placed PLATFORM_DIR=$platform_dir BUILD_DIR=$build \
    openroad -exit -no_init -no_splash -threads 2 scripts/check_floorplan.tcl
step "floorplan checked"
