#!/bin/bash
# Decap cell capacitance
# Usage: scripts/decap_capacitance.sh [WORK]
set -euo pipefail
work=${1:-build/decap_capacitance}
mkdir -p "$work"
cp "$PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/.spiceinit" "$work/"

# Drive each decap cell's VDD at 1.2 V with a 1 V AC source at 1 MHz, typical models, 27 C
cat > "$work/decap.cir" <<SPICE
* Decap cell capacitance
.lib cornerMOSlv.lib mos_tt
.include $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
Veight vdd8 0 dc 1.2 ac 1
Xeight vdd8 0 sg13g2_decap_8
Vfour vdd4 0 dc 1.2 ac 1
Xfour vdd4 0 sg13g2_decap_4
.control
ac lin 1 1meg 1meg
let decap_8_ff = imag(-i(Veight)) / (2 * pi * 1e6) * 1e15
let decap_4_ff = imag(-i(Vfour)) / (2 * pi * 1e6) * 1e15
print decap_8_ff decap_4_ff
.endc
.end
SPICE

# Read the capacitance from the current's imaginary part
echo "decap_capacitance: simulating sg13g2_decap_8 and sg13g2_decap_4"
(cd "$work" && PDK=ihp-sg13g2 ngspice -b decap.cir > decap.log 2>&1) || { tail -n 5 "$work/decap.log"; exit 1; }
grep -E "^decap_[48]_ff" "$work/decap.log" | awk '{printf "decap_capacitance: %s %.2f fF\n", $1, $3}'
grep -q "^decap_8_ff" "$work/decap.log" || { echo "decap_capacitance: FAIL, no result"; exit 1; }
