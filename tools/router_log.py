"""Figures read from the layout tool's global route log."""
import re
import sys


# Gcell edges over the adjusted capacity after the global route stage's last call. The stage routes once in full
# and once more after its repair. Only the full route prints its run time, so the figure is the last one after
# that line, or 0 when the second call reports none. A log without a finished global route fails.
def read_overflow(log):
    if not log.exists():
        sys.exit(f"no {log}")
    text = log.read_text()
    finished = re.search(r"\] global_route: wall", text)
    if not finished:
        sys.exit(f"no finished global route in {log}")
    counts = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity", text[finished.end():])
    if counts:
        return counts[-1]
    return "0"
