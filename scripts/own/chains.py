import json
import re


def read_chains(path):
    """The chains of a scan chain report as [(scan_in, scan_out, length, flops)]."""
    text = path.read_text()
    # Flop names keep the Tcl escapes of their bus brackets (\[ and \]),
    # which JSON does not allow, so the backslash is dropped before parsing.
    text = re.sub(r"(?<!\\)\\([\[\]])", r"\1", text)
    data = json.loads(text)
    chains = []
    for chain in data["chains"]:
        flops = chain.get("flops", [])
        if flops and len(flops) != chain["length"]:
            raise ValueError(f"{path}: {chain['scan_in']} lists {len(flops)} flops for a length of {chain['length']}")
        chains.append((chain["scan_in"], chain["scan_out"], int(chain["length"]), flops))
    if not chains:
        raise ValueError(f"{path} has no chain")
    return chains
