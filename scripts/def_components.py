"""The die and the components of a DEF, in microns."""
import re

COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r".*\+\s+(FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
LOCATION = re.compile(r".*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_components(path):
    """The die box (None without a DIEAREA) and one (name, master, x, y, status, orient)
    a component, with the name as the DEF writes it. A component without a location
    has x and y of None, and one that is not placed, fixed or firm has no status or
    orientation."""
    die = None
    components = []
    units = 1000
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if not match:
                    continue
                x = y = status = orient = None
                placement = PLACEMENT.match(line)
                if placement:
                    status, x, y, orient = placement.groups()
                else:
                    location = LOCATION.match(line)
                    if location:
                        x, y = location.groups()
                if x is not None:
                    x = int(x) / units
                    y = int(y) / units
                components.append((match.group(1), match.group(2), x, y, status, orient))
    return die, components
