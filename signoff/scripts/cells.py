# Cell models for netlist simulation

import glob
import os
import re

VT_SUFFIXES = ("R", "L", "SL")


def build(kit_models, folder):
    """Write the kit's RVT models once for each Vt under its own names, and return the files."""
    sources = sorted(glob.glob(os.path.join(kit_models, "asap7sc7p5t_*.v")))
    sources.append(os.path.join(kit_models, "empty.v"))
    missing = [path for path in sources if not os.path.isfile(path)]
    if len(sources) < 6 or missing:
        raise FileNotFoundError(f"the cell models are incomplete in {kit_models}")
    os.makedirs(folder, exist_ok=True)
    files = []
    for path in sources:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        stem = os.path.splitext(os.path.basename(path))[0]
        # The user-defined primitives are guarded by their own defines, so each copy may hold them.
        for suffix in VT_SUFFIXES:
            copy = os.path.join(folder, f"{stem}_{suffix}.v")
            with open(copy, "w", encoding="utf-8") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            files.append(copy)
    return files
