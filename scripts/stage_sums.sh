#!/usr/bin/env bash
# Input sums of a flow stage
set -euo pipefail

stamp=$1
output=$2
shift 2

# Stop at a checkpoint that make -n has only pretended to build
if [[ ${MAKEFLAGS:-} =~ ^[a-zA-Z]*n ]]; then
    for input in "$@"; do
        if [ ! -e "$input" ]; then
            echo "sums: $output waits for $input"
            exit 0
        fi
    done
fi

# Sum every input. A missing input fails the stage.
sums=$(sha256sum -- "$@")
if [ -f "$stamp" ] && [ "$sums" = "$(cat "$stamp")" ]; then
    exit 0
fi

# Write the new sums beside the old ones
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$sums" > "$stamp.new"

# Find a checkpoint or view among the inputs that is newer than the result. Source dates say
# nothing after a checkout, but the flow sets the dates of what it writes.
newer=""
if [ -e "$output" ]; then
    for input in "$@"; do
        case $input in
            "${FLOW_DIR:-build/flow}"/* | "${VIEWS_DIR:-build/views}"/*)
                if [ "$input" -nt "$output" ]; then
                    newer="$newer $input"
                fi
                ;;
        esac
    done
fi

# Report the change and replace the sums
if [ ! -f "$stamp" ] && [ -e "$output" ] && [ -z "$newer" ]; then
    # Date the first sums of an existing result at the epoch, so that make keeps the result
    # and the sums only guard later changes.
    touch -d @0 "$stamp.new"
    echo "sums: $output kept, its input sums recorded"
elif [ ! -f "$stamp" ] && [ -e "$output" ]; then
    echo "sums: $output is older than$newer"
elif [ ! -f "$stamp" ]; then
    echo "sums: $output has no result yet"
else
    changed=$(awk 'FNR == NR { old[$2] = $1; next }
        { if (old[$2] != $1) printf "%s ", $2; delete old[$2] }
        END { for (path in old) printf "%s ", path }' "$stamp" "$stamp.new")
    echo "sums: $output inputs changed: $changed"
fi
mv "$stamp.new" "$stamp"
