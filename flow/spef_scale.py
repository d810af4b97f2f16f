# Diagnostic, not a stage: a copy of a SPEF with every capacitance (net totals, ground and coupling) times FACTOR,
# resistance unchanged, as sign-off scales its nominal extraction for the slow (1.12) and fast (0.88) corners.
#   python3 flow/spef_scale.py IN.spef FACTOR OUT.spef
import sys

source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
section = None
scaled = 0
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        fields = line.split()
        if line.startswith("*C_UNIT") and fields[1:] != ["1", "PF"]:
            sys.exit(f"{source}: expected *C_UNIT 1 PF, found {line.strip()}")
        if line.startswith("*D_NET"):
            fields[2] = f"{float(fields[2]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*"):
            section = None
        elif section == "cap" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        out.write(line)
if not scaled:
    sys.exit(f"{source}: no *D_NET read")
print(f"{target}: {scaled} nets, capacitance times {factor}")
