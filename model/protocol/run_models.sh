#!/bin/sh
# ----------------------------------------------------------------------------
# run_models.sh  Build and check the register protocol models
# ----------------------------------------------------------------------------
set -u

OUTDIR=${1:?usage: run_models.sh OUTDIR [--broken]}
MODE=${2:-clean}
HERE=$(cd "$(dirname "$0")" && pwd)
LIMIT=${MODEL_TIME_LIMIT:-300}
THREADS=${MODEL_THREADS:-2}

for tool in rumur cc timeout; do
    command -v "$tool" >/dev/null 2>&1 || { echo "FAIL: $tool not found"; exit 1; }
done
mkdir -p "$OUTDIR" || exit 1

# ---- runs -------------------------------------------------------------------
# model  tag  constants changed from the file
CLEAN_LIST="
regproto_messages clean -
regproto_pipeline clean -
regproto_pipeline reset-anytime OPS=1,ANYTIME=1
"

BROKEN_LIST="
regproto_messages store-lookup-disabled BROKEN=1
regproto_messages older-id-executed BROKEN=2
regproto_messages lookup-ignores-requester BROKEN=3
regproto_messages lease-ignored BROKEN=4
regproto_messages store-kept-over-reset BROKEN=5
regproto_pipeline store-lookup-disabled BROKEN=1
regproto_pipeline interlock-misses-store-stage BROKEN=2
regproto_pipeline no-interlock BROKEN=3
regproto_pipeline entry-claimed-late BROKEN=4
regproto_pipeline entry-claimed-next-cycle BROKEN=5
regproto_pipeline pick-not-corrected BROKEN=6
"

# ---- one model run -------------------------------------------------------------
# Prints the verdict line, returns 0 for no error, 1 for an error found and
# 2 when the run itself failed.
check() {
    name=$1
    tag=$2
    settings=$3
    base="$OUTDIR/$name.$tag"

    cp "$HERE/$name.m" "$base.m" || return 2
    for setting in $(echo "$settings" | tr ',' ' '); do
        [ "$setting" != "-" ] || continue
        key=${setting%%=*}
        value=${setting#*=}
        sed -i "s/^  $key *: [0-9][0-9]*;/  $key : $value;/" "$base.m"
        if ! grep -q "^  $key : $value;" "$base.m"; then
            echo "FAIL: $name has no constant $key to set"
            return 2
        fi
    done

    rumur --threads "$THREADS" --deadlock-detection stuck \
        --output "$base.c" "$base.m" > "$base.rumur.log" 2>&1 \
        || { echo "FAIL: rumur rejected $base.m"; return 2; }
    cc -O2 -mcx16 -o "$base" "$base.c" -lpthread > "$base.cc.log" 2>&1 \
        || { echo "FAIL: cc failed on $base.c"; return 2; }

    start=$(date +%s)
    timeout "$LIMIT" "$base" > "$base.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    if [ $status -eq 124 ]; then
        echo "FAIL: $name ($tag) ran past ${LIMIT}s"
        return 2
    fi

    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1 states, \2 rules/p' "$base.log" | tail -n 1)
    if [ -z "$states" ]; then
        echo "FAIL: $name ($tag) gave no state count, see $base.log"
        return 2
    fi

    if [ $status -eq 0 ] && grep -q "No error found" "$base.log"; then
        echo "pass: $name ($tag) $states, ${seconds}s"
        return 0
    fi
    if [ $status -eq 1 ] && grep -q "error(s) found" "$base.log"; then
        what=$(grep -m 1 -E "Assertion failed|invariant .* failed|liveness property .* violated|deadlock" "$base.log" | sed 's/^[[:space:]]*//')
        echo "error: $name ($tag) $what, ${seconds}s"
        return 1
    fi
    echo "FAIL: $name ($tag) exit $status without a verdict, see $base.log"
    return 2
}

# ---- main ---------------------------------------------------------------------
case "$MODE" in
    clean)    LIST=$CLEAN_LIST ;;
    --broken) LIST=$BROKEN_LIST ;;
    *)        echo "FAIL: unknown option $MODE"; exit 1 ;;
esac

failed=0
runs=0
while read -r name tag settings; do
    [ -n "$name" ] || continue
    runs=$((runs + 1))
    check "$name" "$tag" "$settings"
    result=$?
    if [ "$MODE" = "clean" ] && [ $result -ne 0 ]; then
        failed=1
    elif [ "$MODE" = "--broken" ] && [ $result -ne 1 ]; then
        echo "FAIL: planted fault $tag in $name not reported"
        failed=1
    fi
done <<EOF
$LIST
EOF

[ $runs -gt 0 ] || { echo "FAIL: no model runs listed"; exit 1; }
exit $failed
