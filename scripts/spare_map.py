# ---------------------------------------------------------------------------
# spare_map.py  Reader of the use column of a spare map
# ---------------------------------------------------------------------------
BASE_HEADER = ["instance", "cell", "x_um", "y_um", "cluster"]
USES        = ("unused", "used", "replaced")


def read_uses(path):
    """Use of each instance of a patched layout's map, or None for a base
    map, which has no use column."""
    header = None
    uses = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split(",")
            if header is None:
                if fields == BASE_HEADER:
                    return None
                if fields != BASE_HEADER + ["use"]:
                    raise ValueError(f"{path} line {number}: unparsed header '{line.strip()}'")
                header = fields
                continue
            if len(fields) != len(header) or fields[-1] not in USES:
                raise ValueError(f"{path} line {number}: unparsed line '{line.strip()}'")
            if fields[0] in uses:
                raise ValueError(f"{path} line {number}: {fields[0]} is listed twice")
            uses[fields[0]] = fields[-1]
    if header is None or not uses:
        raise ValueError(f"{path} holds no spare map")
    return uses
