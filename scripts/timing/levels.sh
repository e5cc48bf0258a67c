# sourced by the drivers in scripts/timing

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
here=$root/scripts/timing
cd "$root" || exit 2

out=${OUT:-build/sta}
jobs=${JOBS:-3}
levels=(engine tile)

fail() {
    echo "error: $*" >&2
    exit 1
}

# flow settings
# They come from the Makefile itself, so the checks read the same libraries, macros and
# constraints as the flow.
declare -A make
read_make() {
    local name value script=""
    for name in "$@"; do
        script+="\$(info $name=\$($name))"
    done
    while IFS='=' read -r name value; do
        make[$name]=$value
    done < <(make -s --no-print-directory -f Makefile -f <(printf '%s\nprint: ; @:\n' "$script") print) \
        || fail "cannot read the flow settings from the Makefile"
    for name in "$@"; do
        [ -n "${make[$name]:-}" ] || fail "the Makefile sets no $name"
    done
}

read_make SLOW_LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEF SETRC_TCL LEF_DIR \
    engine_DESIGN engine_MACROS engine_SDC engine_MACRO_LEFS engine_MACRO_LIBS engine_SIGNAL_LAYERS engine_MODES \
    tile_DESIGN tile_MACROS tile_SDC tile_MACRO_LEFS tile_MACRO_LIBS tile_SIGNAL_LAYERS tile_MODES tile_BLOCKS \
    tile_BLOCK_LEFS tile_BLOCK_LIBS

upper() { echo "${1^^}"; }

# level inputs
# The newest database from detailed placement on, unless LEVEL_DEF names one. Global
# placement (3_1) and scan stitching (3_2) are not legal placements and are skipped.
level_def() {
    local override
    override=$(upper "$1")_DEF
    if [ -n "${!override:-}" ]; then
        echo "${!override}"
        return
    fi
    find "build/$1" -maxdepth 1 -name '[3-9]_*.def' ! -name '3_[12]_*' -printf '%f\n' 2>/dev/null \
        | sort -V | tail -1 | sed "s|^.|build/$1/&|"
}

# an extracted SPEF beside the routed database, or one named by LEVEL_SPEF
level_extracted_spef() {
    local override def=$2
    override=$(upper "$1")_SPEF
    if [ -n "${!override:-}" ]; then
        echo "${!override}"
    elif [ -f "${def%.def}.spef" ]; then
        echo "${def%.def}.spef"
    fi
}

level_sdc() {
    local override
    override=$(upper "$1")_SDC
    echo "${!override:-${make[$1_SDC]}}"
}

# stages from 4 (clock tree) on have a built tree
has_clock_tree() {
    case $(basename "$1") in
        [4-9]_*) echo 1 ;;
        *) echo 0 ;;
    esac
}

# netlist and parasitics of one level
# Writes build/sta/levels/LEVEL/STAGE.v from the DEF, and STAGE.spef from placement
# estimates when no extracted SPEF exists. Sets netlist, spef, parasitics and tree.
prepare_level() {
    local level=$1 def extracted stem dir log write_spef
    def=$(level_def "$level")
    [ -n "$def" ] || fail "no placed database of the $level under build/$level"
    [ -f "$def" ] || fail "$def is missing"
    extracted=$(level_extracted_spef "$level" "$def")
    [ -z "$extracted" ] || [ -f "$extracted" ] || fail "$extracted is missing"

    stem=$(basename "${def%.def}")
    dir=$out/levels/$level
    mkdir -p "$dir"
    netlist[$level]=$dir/$stem.v
    tree[$level]=$(has_clock_tree "$def")
    if [ -n "$extracted" ]; then
        spef[$level]=$extracted
        parasitics[$level]=extracted
    else
        spef[$level]=$dir/$stem.spef
        parasitics[$level]=estimated
    fi
    def_of[$level]=$def

    if [ "${netlist[$level]}" -nt "$def" ] && [ "${netlist[$level]}" -nt "$here/parasitics.tcl" ] \
        && { [ -n "$extracted" ] || [ "${spef[$level]}" -nt "$def" ]; }; then
        return
    fi

    log=$dir/$stem.log
    write_spef=""
    if [ -z "$extracted" ]; then
        write_spef=${spef[$level]}
        echo "$level: netlist and estimated parasitics from $def"
    else
        echo "$level: netlist from $def"
    fi
    rm -f "${netlist[$level]}" "$dir/$stem.spef"
    if ! DEF=$def NETLIST=${netlist[$level]} SPEF=$write_spef \
        LEFS="${make[TECH_LEF]} ${make[SC_LEF]} ${make[${level}_MACRO_LEFS]} ${make[${level}_BLOCK_LEFS]:-}" \
        LIBERTY="${make[SLOW_LIB_FILES]} ${make[${level}_MACRO_LIBS]} ${make[${level}_BLOCK_LIBS]:-}" \
        SIGNAL_LAYERS=${make[${level}_SIGNAL_LAYERS]} SETRC_TCL=${make[SETRC_TCL]} \
        openroad -no_init -no_splash -threads 1 -exit "$here/parasitics.tcl" > "$log" 2>&1; then
        tail -5 "$log"
        fail "$level: parasitics session failed, see $log"
    fi
}

declare -A netlist spef parasitics tree def_of

# the level that a block master belongs to
level_of_design() {
    local level
    for level in "${levels[@]}"; do
        if [ "${make[${level}_DESIGN]}" = "$1" ]; then
            echo "$level"
            return
        fi
    done
    fail "no level builds $1"
}

# timer sessions, at most $jobs at once, one thread each
# Each argument is a session name; the caller has set session_env[NAME] and session_script[NAME].
declare -A session_env session_script
run_sessions() {
    local name dir=$1
    shift
    mkdir -p "$dir"
    for name in "$@"; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        rm -f "$dir/$name.rc"
        (
            start=$(date +%s)
            env ${session_env[$name]} sta -no_init -threads 1 -exit "${session_script[$name]}" \
                > "$dir/$name.log" 2>&1
            echo $? > "$dir/$name.rc"
            echo "$name: $(($(date +%s) - start)) s"
        ) &
    done
    wait
}

# a session passed when it exited 0 and its constraints named nothing that was not found
# A few SPEF names that the netlist lacks are tolerated (an instance and a net of the same
# name hide each other's nodes); a SPEF of the wrong level or copy misses thousands.
spef_limit=${SPEF_UNMATCHED_LIMIT:-1000}
session_failed() {
    local dir=$1 name=$2 unmatched
    if [ "$(cat "$dir/$name.rc" 2>/dev/null)" != 0 ]; then
        echo "$name: session failed, see $dir/$name.log"
        grep -E '^Error|^error' "$dir/$name.log" | head -5
        return 0
    fi
    unmatched=$(grep -E '^Warning [0-9]+: .*(not found|does nothing)' "$dir/$name.log" \
        | grep -v -e 'Creating black box' -e '\.spef line')
    if [ -n "$unmatched" ]; then
        echo "$unmatched" | head -5
        echo "$name: the constraints name objects that do not exist, see $dir/$name.log"
        return 0
    fi
    unmatched=$(spef_unmatched "$dir/$name.log")
    if [ "$unmatched" -gt "$spef_limit" ]; then
        echo "$name: $unmatched names of the SPEF files are not in the netlists, see $dir/$name.log"
        return 0
    fi
    return 1
}

spef_unmatched() {
    grep -cE '^Warning [0-9]+: .*\.spef line .*not found' "$1"
}

# environment of a timing session of a level: engine alone, or the tile with every engine copy
design_env() {
    local level=$1 corner=$2 mode=$3 block="" block_level libs
    libs="${make[$(upper "$corner")_LIB_FILES]}"
    [ -n "$libs" ] || fail "no libraries for the $corner corner"
    for block in ${make[${level}_BLOCKS]:-}; do
        block_level=$(level_of_design "$block")
    done
    local env="MODE=$mode CORNER=$corner TOP=${make[${level}_DESIGN]} SDC=$(level_sdc "$level")"
    env+=" TOP_SPEF=${spef[$level]} CLOCK_TREE=$(design_tree "$level")"
    if [ -n "$block" ]; then
        env+=" BLOCK=$block BLOCK_COPIES=${ENGINE_COPIES:-8} BLOCK_SPEF=${spef[$block_level]}"
        env+=" NETLISTS=${netlist[$block_level]}:${netlist[$level]}"
        libs+=" ${make[${block_level}_MACRO_LIBS]}"
    else
        env+=" NETLISTS=${netlist[$level]}"
    fi
    libs+=" ${make[${level}_MACRO_LIBS]}"
    echo "$env LIBERTY=$(echo $libs | tr ' ' ':')"
}

# all levels of a design must have a tree for propagated clocks
design_tree() {
    local level=$1 block value=${tree[$1]}
    for block in ${make[${level}_BLOCKS]:-}; do
        [ "${tree[$(level_of_design "$block")]}" = 1 ] || value=0
    done
    echo "$value"
}

design_levels() {
    local level=$1 block
    for block in ${make[${level}_BLOCKS]:-}; do
        level_of_design "$block"
    done
    echo "$level"
}

describe_inputs() {
    local level
    for level in "$@"; do
        echo "$level: ${def_of[$level]}, ${parasitics[$level]} parasitics ($(basename "${spef[$level]}")), clock tree ${tree[$level]}"
    done
}
