"""Corner scaling of each level's slow and fast SPEF against its typical SPEF.

Usage: spef_corners.py REPORT TOLERANCE_PCT RES_FACTOR LEVEL SLOW_FACTOR FAST_FACTOR TYP.spef SLOW.spef FAST.spef
  [LEVEL ...]
"""
import sys

HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
          "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
CAP_UNITS = {"PF": 1.0, "FF": 1e-3}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}
CONN_LINES = {"*I", "*P", "*N"}
UNPARSED_SHOWN = 5


def number(text):
    """A single SPEF value; a triplet or anything else is None."""
    try:
        return float(text)
    except ValueError:
        return None


def read(path):
    """Capacitance (pF) and resistance (ohm) totals of one SPEF, read a line at a time."""
    spef = {"path": path, "nets": 0, "ground": 0.0, "coupling": 0.0, "res": 0.0, "problems": []}
    names = set()
    cap_unit = res_unit = None
    section = "header"
    unparsed = 0

    def defined(node):
        """A name-map reference such as *12 or *12:3 must be in the file's name map."""
        if not node.startswith("*"):
            return True
        index = node[1:].partition(":")[0]
        return index.isdigit() and int(index) in names

    with open(path, encoding="ascii") as stream:
        for count, line in enumerate(stream, 1):
            words = line.split()
            good = True
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]

            # Sections
            if keyword == "*NAME_MAP" and len(words) == 1 and section == "header":
                section = "names"
            elif keyword == "*PORTS" and len(words) == 1 and section in ("header", "names"):
                section = "ports"
            elif keyword == "*D_NET" and section in ("header", "names", "ports", "end"):
                good = len(words) == 3 and defined(words[1]) and number(words[2]) is not None
                section = "net"
                spef["nets"] += 1
            elif keyword in ("*CONN", "*CAP", "*RES") and len(words) == 1 and section in ("net", "conn", "cap"):
                section = keyword[1:].lower()
            elif keyword == "*END" and len(words) == 1 and section in ("net", "conn", "cap", "res"):
                section = "end"

            # Lines within a section
            elif section == "header":
                good = keyword in HEADER
                if keyword == "*C_UNIT":
                    good = len(words) == 3 and number(words[1]) is not None and words[2].upper() in CAP_UNITS
                    cap_unit = float(words[1]) * CAP_UNITS[words[2].upper()] if good else None
                elif keyword == "*R_UNIT":
                    good = len(words) == 3 and number(words[1]) is not None and words[2].upper() in RES_UNITS
                    res_unit = float(words[1]) * RES_UNITS[words[2].upper()] if good else None
            elif section == "names":
                good = len(words) == 2 and keyword[:1] == "*" and keyword[1:].isdigit()
                if good:
                    names.add(int(keyword[1:]))
            elif section == "ports":
                good = len(words) >= 2 and defined(keyword) and words[1] in ("I", "O", "B")
            elif section == "conn":
                good = keyword in CONN_LINES and len(words) >= 2 and defined(words[1])
            elif section == "cap":
                value = number(words[-1])
                good = keyword.isdigit() and len(words) in (3, 4) and value is not None \
                    and all(defined(node) for node in words[1:-1])
                if good and len(words) == 3:
                    spef["ground"] += value
                elif good:
                    spef["coupling"] += value
            elif section == "res":
                value = number(words[-1])
                good = keyword.isdigit() and len(words) == 4 and value is not None \
                    and defined(words[1]) and defined(words[2])
                if good:
                    spef["res"] += value
            else:
                good = False

            if not good:
                unparsed += 1
                if unparsed <= UNPARSED_SHOWN:
                    spef["problems"].append(f"unparsed line {count}: {line.strip()[:100]}")

    # File as a whole
    if unparsed > UNPARSED_SHOWN:
        spef["problems"].append(f"{unparsed} unparsed lines in all")
    if section not in ("end", "header", "names", "ports") or spef["nets"] == 0:
        spef["problems"].append(f"{spef['nets']} nets, last one {'closed' if section == 'end' else 'not closed'}")
    if cap_unit is None or res_unit is None:
        spef["problems"].append("no *C_UNIT or *R_UNIT in the header")
    else:
        spef["ground"] *= cap_unit
        spef["coupling"] *= cap_unit
        spef["res"] *= res_unit
    spef["cap"] = spef["ground"] + spef["coupling"]
    return spef


def compare(level, corner, quantity, unit, value, nominal, factor, tolerance):
    ratio = value / nominal if nominal else float("nan")
    deviation = ratio / factor - 1
    good = abs(deviation) <= tolerance / 100
    return (f"{'PASS' if good else 'FAIL'} {level} {corner} {quantity}: {value:.6f} against {nominal:.6f} {unit} typ, "
            f"ratio {ratio:.6f}, expected {factor:g}, deviation {100 * deviation:+.3g}%, tolerance {tolerance:g}%")


report_path, tolerance, res_factor = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
groups = sys.argv[4:]
lines = []
if not groups or len(groups) % 6:
    lines.append(f"FAIL arguments: {len(groups)} after RES_FACTOR, expected groups of six")
    groups = []

for start in range(0, len(groups), 6):
    level, slow_text, fast_text, *paths = groups[start:start + 6]
    factors = {"slow": number(slow_text), "fast": number(fast_text)}
    if None in factors.values():
        lines.append(f"FAIL {level}: corner factors '{slow_text}' and '{fast_text}' are not both numbers")
        continue
    spefs = {}
    for corner, path in zip(("typ", "slow", "fast"), paths):
        try:
            spef = read(path)
        except (OSError, UnicodeDecodeError) as error:
            lines.append(f"FAIL {level} {corner}: {path} not read ({error.__class__.__name__}: {error})")
            continue
        lines.extend(f"FAIL {level} {corner}: {path} {problem}" for problem in spef["problems"])
        lines.append(f"     {level} {corner}: {path}, {spef['nets']} nets, ground {spef['ground']:.6f} pF, "
                     f"coupling {spef['coupling']:.6f} pF, resistance {spef['res']:.3f} ohm")
        if not spef["problems"]:
            spefs[corner] = spef
    if "typ" not in spefs:
        lines.append(f"FAIL {level}: no typical SPEF to compare with")
        continue
    typical = spefs["typ"]

    for corner in ("slow", "fast"):
        if corner not in spefs:
            lines.append(f"FAIL {level} {corner}: not compared")
            continue
        spef = spefs[corner]
        # Both corners are written from the typical extraction, so a different net count means another layout
        if spef["nets"] != typical["nets"]:
            lines.append(f"FAIL {level} {corner}: {spef['nets']} nets against {typical['nets']} typ")
        lines.append(compare(level, corner, "capacitance", "pF", spef["cap"], typical["cap"], factors[corner],
                             tolerance))
        lines.append(compare(level, corner, "resistance", "ohm", spef["res"], typical["res"], res_factor, tolerance))

failed = sum(line.startswith("FAIL") for line in lines)
lines.append(f"{failed} failed")
with open(report_path, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
