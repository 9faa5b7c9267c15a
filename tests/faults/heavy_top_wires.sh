#!/bin/sh
# deliberate test bug: every wire capacitance of the top's extraction twenty
# times too large, which flat timing must see as setup misses
set -e
spef=${1:-build/layout/eca_top/final.spef}
awk '/^\*CAP/ { section = 1; print; next }
     /^\*(RES|END|D_NET)/ { section = 0 }
     section && NF >= 3 { $NF = $NF * 20; scaled++ }
     { print }
     END { if (scaled == 0) exit 1 }' "$spef" > "$spef.planted"
mv "$spef.planted" "$spef"
