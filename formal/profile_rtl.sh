#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/profile-rtl"

rm -rf "$out"
mkdir -p "$out"
cp -r "$root/rtl" "$out/"
(cd "$out" && patch -p1 -s --no-backup-if-mismatch < "$root/eco/profile_band.patch")

# rename every module so that both revisions fit in one design
modules=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$out"/rtl/*.sv)
for module in $modules; do
  sed -i "s/\\b$module\\b/${module}_profile/g" "$out"/rtl/*.sv
done

# the miter reuses the base instances of every unit the patch leaves alone
restore=$(for module in $modules; do printf 's/\\b%s_profile\\b/%s/g;' "$module" "$module"; done)
for file in band_input.sv band_table.sv band_limiter.sv band_cmul.sv clock_gate.sv sram_256x64.sv; do
  if ! sed "$restore" "$out/rtl/$file" | cmp -s - "$root/rtl/$file"; then
    echo "profile_rtl: $file differs between the revisions, the miter's shared units no longer hold" >&2
    exit 1
  fi
done
echo "profile RTL in $out"
