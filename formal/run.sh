#!/bin/sh
# Check the Murphi models in formal/ (or those named) with rumur; fails on any error
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
out=${MODEL_BUILD:-$root/build/model/formal}
threads=${MODEL_THREADS:-2}
mkdir -p "$out"

command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)" >&2; exit 1; }

models=${*:-$(ls "$here"/*.m 2>/dev/null || true)}
if [ -z "$models" ]; then
    echo "no models in $here" >&2
    exit 1
fi

status=0
check() {
    name=$1
    model=$2
    log="$out/$name.log"

    rumur --quiet --threads "$threads" --output "$out/$name.c" "$model"
    cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

    # A run past five minutes counts as a failure.
    start=$(date +%s)
    if timeout 300 "$out/$name" >"$log" 2>&1 && grep -q "No error found" "$log"; then
        result=pass
    else
        result=FAIL
        status=1
    fi
    seconds=$(( $(date +%s) - start ))

    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
    printf '%-24s %-4s %10s states %5d s\n' "$name" "$result" "${states:-?}" "$seconds"
    if [ "$result" = FAIL ]; then
        grep -v -e 'states explored in' -e 'liveness constraints proved' "$log" | sed -n '/error trace for/,/^Rule/p' | head -n 5
        echo "full log: $log"
    fi
}

for model in $models; do
    name=$(basename "$model" .m)
    check "$name" "$model"

    # the deep-buffer derivative's receiver, which reports at most 2 of its 3 free buffers
    if [ "$name" = link_messages ]; then
        capped="$out/link_messages_capped.m"
        sed 's/^  REPORTED_MAX: BUFFERS;$/  REPORTED_MAX: 2;/' "$model" > "$capped"
        grep -q '^  REPORTED_MAX: 2;$' "$capped" || { echo "link_messages_capped: no REPORTED_MAX to set" >&2; exit 1; }
        check link_messages_capped "$capped"
    fi
done
exit "$status"
