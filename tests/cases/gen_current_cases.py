import os

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"

# Segments in the drop analysis' own format. The Metal5 segment carries 500 mA, which is over the 2 mA/um limit at
# any width the check measures (100 um at most), so the case needs no database and must fail on that line alone.
ROWS = [
    ("Metal1", 100.0, 100.0, "Metal1", 103.0, 100.0, 5.0e-05),
    ("Metal1", 100.0, 100.0, "Metal2", 100.0, 100.0, 1.0e-04),
    ("TopMetal1", 120.0, 100.0, "TopMetal2", 120.0, 100.0, 2.0e-03),
    ("TopMetal2", 100.0, 100.0, "TopMetal2", 150.0, 100.0, 2.0e-03),
    ("Metal5", 100.0, 120.0, "Metal5", 100.0, 150.0, 5.0e-01),
]

folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "current_over")
os.makedirs(folder, exist_ok=True)
with open(os.path.join(folder, "VDD.current.csv"), "w") as file:
    file.write(HEADER)
    for lower, x0, y0, upper, x1, y1, current in ROWS:
        file.write(f"{lower},{x0:.4f},{y0:.4f},{upper},{x1:.4f},{y1:.4f},{current:.3e}\n")
