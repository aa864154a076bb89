#!/usr/bin/env bash
# ============================================================================
# platform.sh   Run-time copy of the ASAP7 platform
# ============================================================================
set -euo pipefail

source_dir=${1:?platform source folder}
target_dir=${2:?platform copy folder}
withdrawn=fakeram_256x128

rm -rf "$target_dir.tmp"
mkdir -p "$target_dir.tmp"/{lef,lib,gds,verilog,KLayout,openRoad}

# Technology, cells and memories
cp "$source_dir"/lef/*.lef "$target_dir.tmp/lef/"
cp "$source_dir"/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds "$target_dir.tmp/gds/"
cp "$source_dir"/verilog/fakeram* "$source_dir"/verilog/fakeregfile* "$target_dir.tmp/verilog/"
cp "$source_dir"/KLayout/asap7.lyt "$source_dir"/KLayout/asap7.lyp "$target_dir.tmp/KLayout/"
cp "$source_dir"/openRoad/make_tracks.tcl "$target_dir.tmp/openRoad/"
cp "$source_dir"/setRC.tcl "$source_dir"/rcx_patterns.rules "$target_dir.tmp/"

# Liberty, unpacked because ABC reads it directly. The kit keeps two equal
# copies of the fast RVT simple cells, and only the older name is taken.
for vt in RVT LVT SLVT; do
  for corner in SS TT FF; do
    for file in AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
                OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120; do
      gzip -dc "$source_dir/lib/NLDM/asap7sc7p5t_$file.lib.gz" > "$target_dir.tmp/lib/asap7sc7p5t_$file.lib"
    done
    cp "$source_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib" "$target_dir.tmp/lib/"
  done
done
cp "$source_dir"/lib/NLDM/fakeram*.lib "$source_dir"/lib/NLDM/fakeregfile*.lib "$target_dir.tmp/lib/"

# Withdrawn line-array shape
rm -f "$target_dir.tmp/lef/$withdrawn.lef" \
      "$target_dir.tmp/lib/$withdrawn.lib" \
      "$target_dir.tmp/verilog/$withdrawn.v"
if find "$target_dir.tmp" -name "$withdrawn.*" | grep -q .; then
  echo "platform.sh: $withdrawn is still in the copy" >&2
  exit 1
fi

rm -rf "$target_dir"
mv "$target_dir.tmp" "$target_dir"
