#!/usr/bin/env bash
# Views of the routed block for the chip, all written from the final database
set -euo pipefail

for name in VIEWS_ODB VIEWS_DEF VIEWS_GDS VIEWS_DIR VIEWS_CMD VIEWS_EXTRACT_CMD VIEWS_RULES VIEWS_FUNC_SDC VIEWS_CORNERS VIEWS_MODES; do
    if [ -z "${!name:-}" ]; then
        echo "VIEWS FAIL: $name is not set"
        exit 1
    fi
done
out=$VIEWS_DIR
rm -rf "$out"
mkdir -p "$out/lib" "$out/spef" "$out/sdc" "$out/logs"

# One tool session, its output in logs/NAME.log
session() {
    local name=$1
    shift
    local start=$SECONDS
    if ! env "$@" > "$out/logs/$name.log" 2>&1; then
        tail -n 20 "$out/logs/$name.log"
        echo "VIEWS FAIL: $name, see $out/logs/$name.log"
        exit 1
    fi
    echo "$name $((SECONDS - start)) s"
}

# Layout
cp "$VIEWS_GDS" "$out/rdo_top.gds"
session layout VIEWS_ODB="$VIEWS_ODB" VIEWS_DIR="$out" $VIEWS_CMD flow/views_layout.tcl

# Parasitics and timing model, in sessions of their own for each corner
for entry in $VIEWS_CORNERS; do
    IFS=: read -r corner libraries scale <<< "$entry"
    session "extract_$corner" VIEWS_DEF="$VIEWS_DEF" VIEWS_DIR="$out" VIEWS_CORNER="$corner" \
        VIEWS_CAP_SCALE="$scale" VIEWS_RULES="$VIEWS_RULES" $VIEWS_EXTRACT_CMD flow/views_extract.tcl
    session "$corner" VIEWS_ODB="$VIEWS_ODB" VIEWS_DIR="$out" VIEWS_CORNER="$corner" VIEWS_LIBS="${!libraries}" \
        VIEWS_SDC="$VIEWS_FUNC_SDC" $VIEWS_CMD flow/views_corner.tcl
done

# Constraints of each mode
for entry in $VIEWS_MODES; do
    IFS=: read -r mode sdc <<< "$entry"
    session "sdc_$mode" VIEWS_ODB="$VIEWS_ODB" VIEWS_DIR="$out" VIEWS_MODE="$mode" VIEWS_MODE_SDC="$sdc" \
        $VIEWS_CMD flow/views_sdc.tcl
done

# Each view must be there and hold something
missing=0
for file in rdo_top.gds rdo_top.lef rdo_top.v rdo_top_pg.v; do
    [ -s "$out/$file" ] || { echo "VIEWS FAIL: no $file"; missing=1; }
done
for entry in $VIEWS_CORNERS; do
    corner=${entry%%:*}
    [ -s "$out/lib/rdo_top_$corner.lib" ] || { echo "VIEWS FAIL: no lib/rdo_top_$corner.lib"; missing=1; }
    [ -s "$out/spef/$corner.spef" ] || { echo "VIEWS FAIL: no spef/$corner.spef"; missing=1; }
done
for entry in $VIEWS_MODES; do
    mode=${entry%%:*}
    [ -s "$out/sdc/rdo_top_$mode.sdc" ] || { echo "VIEWS FAIL: no sdc/rdo_top_$mode.sdc"; missing=1; }
done
[ "$missing" -eq 0 ]
(cd "$out" && find . -type f ! -path './logs/*' ! -name files.txt -printf '%s %p\n' | sort -k2 > files.txt)
echo "VIEWS PASS: $(wc -l < "$out/files.txt") files in $out"
