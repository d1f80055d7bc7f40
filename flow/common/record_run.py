# Row of the run table
# Run as: python3 record_run.py STAGE WNS TNS HOLD OVERFLOW DRC AREA (empty where a figure is not measured)
import csv
import pathlib
import sys

HEADER = ["stage", "WNS", "TNS", "hold", "overflow", "DRC count", "area"]
if len(sys.argv) != len(HEADER) + 1:
    sys.exit(f"record_run: give {', '.join(HEADER)}")

# Create the table with its header, or append to it
table = pathlib.Path(__file__).resolve().parents[2] / "runs" / "runs.csv"
new = not table.exists()
with table.open("a", newline="") as output:
    writer = csv.writer(output, lineterminator="\n")
    if new:
        writer.writerow(HEADER)
    writer.writerow(sys.argv[1:])
print(f"record_run: {'created' if new else 'appended to'} {table}")
