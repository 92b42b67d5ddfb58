# ============================================================================
# damage_views.py : deliberate damage to one built view
# ============================================================================
# Usage: python3 tests/faults/damage_views.py KIND [VIEWS_DIR]
# Each kind breaks one rule of flow/views_check.py in the built views.

import re
import sys

kind = sys.argv[1]
views = sys.argv[2] if len(sys.argv) > 2 else "build/flow/views"


def edit(path, change):
    with open(path) as source:
        text = source.read()
    damaged = change(text)
    if damaged == text:
        raise SystemExit(f"damage_views: {kind} left {path} unchanged")
    with open(path, "w") as target:
        target.write(damaged)
    print(f"damage_views: {kind} applied to {path}")


# A signal pin dropped from the abstract
if kind == "pin":
    edit(f"{views}/tacora_trk.lef",
         lambda text: re.sub(r"\n  PIN (\S+)\n.*?\n  END \1\n", "\n", text, count=1, flags=re.S))

# An abstract one site wider than the layout
elif kind == "size":
    edit(f"{views}/tacora_trk.lef",
         lambda text: re.sub(r"SIZE ([0-9.]+) BY", lambda match: f"SIZE {float(match.group(1)) + 0.054:.3f} BY", text))

# The fast model written with the slow corner's delays
elif kind == "corner":
    with open(f"{views}/tacora_trk_func_ss.lib") as source:
        slow = source.read()
    edit(f"{views}/tacora_trk_func_ff.lib",
         lambda text: slow.replace("tacora_trk_func_ss", "tacora_trk_func_ff").replace("SS corner", "FF corner"))

# A stand-alone SDC that sources a file of the machine again
elif kind == "sourced":
    edit(f"{views}/tacora_trk_func.sdc",
         lambda text: text.replace("\nset_propagated_clock", "\nsource /opt/signoff/sdc.tcl\nset_propagated_clock", 1))

# A shift model whose scan input has lost its timing groups, as the shift
# models did while the clock gates stopped the clock in their session
elif kind == "untimed":
    def drop_timing(text):
        match = re.search(r'\n    pin\("scan_in\[0\]"\) \{\n', text)
        if not match:
            return text
        start = match.end()
        end = text.index("\n    }\n", start)
        body = re.sub(r"\n      timing\(\) \{\n.*?\n      \}", "", text[start:end], flags=re.S)
        return text[:start] + body + text[end:]
    edit(f"{views}/tacora_trk_shift_ss.lib", drop_timing)

else:
    raise SystemExit(f"damage_views: unknown kind {kind}")
