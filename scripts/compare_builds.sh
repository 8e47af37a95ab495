#!/usr/bin/env bash
# ============================================================================
# compare_builds.sh : result files of two build folders, file by file
# ============================================================================
set -uo pipefail

reference=${1:?usage: compare_builds.sh REFERENCE_BUILD BUILD}
build=${2:?usage: compare_builds.sh REFERENCE_BUILD BUILD}
[ -d "$reference/base" ] && [ -d "$build/base" ] || { echo "FAIL: no base folder in $reference or $build"; exit 1; }

# SPEF files carry the time of writing and GDS files the dates of their
# library and structures, so those are left out of the digest.
digest() {
    case "$1" in
        *.spef) grep -v '^\*DATE' "$1" | sha256sum | cut -c1-16 ;;
        *.gds)  python3 - "$1" <<'PY'
import hashlib, struct, sys
data = bytearray(open(sys.argv[1], "rb").read())
i = 0
while i + 4 <= len(data):
    size, kind = struct.unpack(">HH", data[i:i + 4])
    if size < 4:
        sys.exit(f"bad GDS record at byte {i}")
    if kind in (0x0102, 0x0502):
        data[i + 4:i + size] = bytes(size - 4)
    i += size
print(hashlib.sha256(data).hexdigest()[:16])
PY
        ;;
        *) sha256sum < "$1" | cut -c1-16 ;;
    esac
}

same=0
other=0
cd "$build" || exit 1
files=$(find base production stamps -type f \( -name '*.odb' -o -name '*.v' -o -name '*.sdc' \
        -o -name '*.spef' -o -name '*.gds' -o -name '*.def' -o -name '*.sum' \) 2>/dev/null | sort)
[ -n "$files" ] || { echo "FAIL: no result files in $build"; exit 1; }
for file in $files; do
    mine=$(digest "$file") || { echo "FAIL  $file: no digest"; other=$((other + 1)); continue; }
    if [ ! -f "$reference/$file" ]; then
        status=NEW
    elif [ "$(digest "$reference/$file")" = "$mine" ]; then
        status=SAME
    else
        status=DIFF
    fi
    printf '%-5s %s %s\n' "$status" "$mine" "$file"
    if [ "$status" = SAME ]; then same=$((same + 1)); else other=$((other + 1)); fi
done

echo "compare_builds: $same the same, $other new or different"
[ "$other" -eq 0 ] && echo "compare_builds: PASS" || { echo "compare_builds: FAIL"; exit 1; }
