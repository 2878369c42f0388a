#!/usr/bin/env bash
# =============================================================================
# stage_checksums.sh  sha256 of each stage database and its DEF
# =============================================================================

set -o pipefail

usage="usage: scripts/stage_checksums.sh BUILD_FOLDER [DEF_FOLDER]"
build=${1:?$usage}
if [[ $# -gt 2 ]]; then
    echo "$usage" >&2
    exit 2
fi
if [[ ! -d $build ]]; then
    echo "$build: no such folder" >&2
    exit 2
fi

# DEFs are kept only in a folder given as the second argument, and one
# there that is newer than its database is taken as it stands
if [[ -n $2 ]]; then
    defs=$2
    mkdir -p "$defs" || exit 2
else
    defs=$(mktemp -d)
    trap 'rm -rf "$defs"' EXIT
fi

stages=(2_floorplan 3_1_gpl 3_2_place 4_0_tree 4_cts 5_1_grt 5_2_route 5_3_eco 6_final)

# -----------------------------------------------------------------------------
# DEF of each stage
# -----------------------------------------------------------------------------

# Two sums a stage: of its DEF, and of the .odb itself. The DEF lists the
# design by name, so it misses a change in the order of the database's
# objects, which placement follows: r15's and r16's 2_floorplan.odb write
# the same DEF and differ in 483,274 bytes, and global placement parted on
# them. Neither file carries a date or a path (r16's 3_1_gpl.odb and the
# one written again from its floorplan in another folder are the same
# bytes), so nothing is stripped from either.
found=0
failed=0
for stage in "${stages[@]}"; do
    database=$build/$stage.odb
    [[ -e $database ]] || continue
    found=$((found + 1))
    def=$defs/$stage.def

    if [[ ! -s $def || $def -ot $database ]]; then
        rm -f "$def"
        script=$(mktemp)
        log=$(mktemp)
        printf 'read_db {%s}\nwrite_def {%s}\n' "$database" "$def" > "$script"
        openroad -no_init -exit -threads 1 "$script" > "$log" 2>&1
        status=$?
        if [[ $status -ne 0 || ! -s $def ]] || grep -q '^\[ERROR' "$log"; then
            echo "$stage: could not read $database (openroad exit $status)" >&2
            grep -m 5 -i 'error' "$log" >&2
            rm -f "$def"
            failed=$((failed + 1))
        fi
        rm -f "$script" "$log"
        [[ -s $def ]] || continue
    fi

    printf '%-12s def %s  odb %s\n' "$stage" "$(sha256sum < "$def" | cut -d' ' -f1)" \
        "$(sha256sum < "$database" | cut -d' ' -f1)"
done

if [[ $found -eq 0 ]]; then
    echo "$build: no stage database" >&2
    exit 1
fi
[[ $failed -eq 0 ]]
