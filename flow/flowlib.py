# ============================================================================
# flowlib.py: settings, LEF and netlist readers for the layout scripts
# ============================================================================

import re

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

SET_LINE = re.compile(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = SET_LINE.match(line)
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("{"):
                settings[name] = value[1:-1].strip()
                continue
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    return settings


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(master)
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes, blocks


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*[;,]")


def read_netlist(path, masters):
    """Return (instances, ports) of the top module in a flat netlist."""
    instances = []
    ports = []
    with open(path) as handle:
        for line in handle:
            match = INSTANCE_LINE.match(line)
            if match and match.group(1) in masters:
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                instances.append((match.group(1), name))
                continue
            match = PORT_LINE.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports.append((name, direction, None))
                    continue
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports.append((name, direction, bit))
    return instances, ports

