# Hand-off parasitics at each corner
import re
import shutil
import sys

# Take the final SPEF, the output folder and the corners, as in:
# python3 scripts/handoff_spef.py windflower.spef FOLDER slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
spef = sys.argv[1]
folder = sys.argv[2]
corners = sys.argv[3:]


def fail(message):
    print(f"handoff_spef: FAILED, {message}")
    sys.exit(1)


# Read the capacitance factors from the flow's wire settings
# The kit's extraction rules are nominal only. Sign-off writes its slow and fast SPEF as the nominal
# extraction with the capacitance unit scaled, and the flow times each corner with the same factors.
with open("flow/rc.tcl") as rc:
    match = re.search(r"dict get \{([^}]*)\} \$rc_corner", rc.read())
if not match:
    fail("no capacitance factors in flow/rc.tcl")
words = match.group(1).split()
factors = dict(zip(words[::2], (float(word) for word in words[1::2])))
print(f"handoff_spef: capacitance factors {factors}")

# Write each corner's copy with its capacitance unit scaled
for corner in corners:
    role = corner.split("_")[0]
    if role not in factors:
        fail(f"no capacitance factor for {corner}")
    output = f"{folder}/windflower_{corner}.spef"
    with open(spef, "rb") as source, open(output, "wb") as target:
        for number in range(60):
            line = source.readline()
            if not line:
                fail(f"{spef} ends in its header")
            match = re.match(rb"^\*C_UNIT\s+(\S+)\s+(\S+)\s*$", line)
            if match:
                value = float(match.group(1)) * factors[role]
                target.write(b"*C_UNIT %s %s\n" % (f"{value:g}".encode(), match.group(2)))
                break
            if number == 0 and not line.startswith(b"*SPEF"):
                fail(f"{spef} does not begin with *SPEF")
            target.write(line)
        else:
            fail(f"no *C_UNIT line in the header of {spef}")
        shutil.copyfileobj(source, target, 16 << 20)
    print(f"handoff_spef: {output}, capacitance unit x{factors[role]:g} ({value:g} {match.group(2).decode()})")
