#!/usr/bin/env bash
# Run-time copy of the ASAP7 platform without the SLVT flavour. Run from the
# project's root; the flow reads only build/platform/asap7 (PLATFORM_DIR).
# With the argument "check", the existing copy is only checked.
set -euo pipefail

source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
target_dir="build/platform/asap7"

[ -f "$source_dir/config.mk" ] || { echo "platform: no ASAP7 platform at $source_dir" >&2; exit 1; }

if [ "${1:-}" != "check" ]; then

# COPY
rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir"

# REMOVE SLVT VIEWS
find "$target_dir" -type f \( -name '*_SLVT_*' -o -name '*_SL_*' -o -name '*_SL.v' \) -print -delete \
  | sed 's/^/platform: removed /'

# The multi-bit flip-flop LEFs hold all three flavours in one file, so only
# their SLVT macros are cut out.
for lef in "$target_dir"/lef/asap7sc7p5t_DFF*.lef "$target_dir"/lef/asap7sc7p5t_DFHV2X.lef; do
  awk '/^MACRO .*_ASAP7_75t_SL$/ {skip = 1}
       !skip {print}
       skip && /^END .*_ASAP7_75t_SL$/ {skip = 0}' "$lef" > "$lef.tmp"
  mv "$lef.tmp" "$lef"
done

# CONFIG
# Only RVT and LVT may be named, and every Liberty file that the corner
# lists name must exist, so a request for a removed flavour stops make.
config="$target_dir/config.mk"
awk '{print}
     /^export VT_LIST = / {
       print "$(foreach vt,$(VT_LIST),$(if $(filter RVT LVT,$(vt)),,$(error ASAP7_USE_VT: $(vt) is not in this platform, only RVT and LVT are)))"
     }' "$config" > "$config.tmp"
mv "$config.tmp" "$config"
cat >> "$config" <<'MK'

# Liberty of the chosen flavours
$(foreach lib,$(WC_NLDM_LIB_FILES) $(BC_NLDM_LIB_FILES) $(TC_NLDM_LIB_FILES),$(if $(wildcard $(lib)),,$(error platform: $(lib) is missing)))
MK

fi

# CHECK
[ -f "$target_dir/config.mk" ] || { echo "platform: no copy at $target_dir" >&2; exit 1; }
# Mask layer definitions (implant layers of the technology LEF, the DRC deck's
# layer rules and KLayout's layer names) describe the process and stay. Any
# cell, view or setting of the flavour fails.
status=0
left_files=$(find "$target_dir" \( -iname '*slvt*' -o -name '*_SL_*' -o -name '*_SL.*' \) -print)
if [ -n "$left_files" ]; then
  echo "platform: SLVT files remain:" >&2
  echo "$left_files" >&2
  status=1
fi

left_text=$(grep -rIniE 'slvt|_ASAP7_75t_SL\b|_SL_|_SL\.' "$target_dir" \
  --exclude=asap7.lydrc --exclude=asap7.lyp --exclude='asap7_tech_*.lef' || true)
if [ -n "$left_text" ]; then
  echo "platform: SLVT references remain:" >&2
  echo "$left_text" | head -20 >&2
  status=1
fi

tech_text=$(grep -nE 'SLVT|_SL\b' "$target_dir"/lef/asap7_tech_*.lef | grep -vE ':(LAYER|END) SLVT[NP]$' || true)
if [ -n "$tech_text" ]; then
  echo "platform: technology LEF names SLVT beyond its implant layers:" >&2
  echo "$tech_text" >&2
  status=1
fi

for archive in "$target_dir"/lib/NLDM/*.gz; do
  if zgrep -qE 'SLVT|_ASAP7_75t_SL\b' "$archive"; then
    echo "platform: $archive names SLVT cells" >&2
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  exit 1
fi
echo "platform: $target_dir holds RVT and LVT only"
