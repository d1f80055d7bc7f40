# Row of the run table
# Run as: python3 record_run.py RUN STAGE WNS TNS HOLD OVERFLOW DRC AREA (a dash where a figure is not measured)
import csv
import pathlib
import sys

HEADER = ["run", "stage", "WNS_ps", "TNS_ps", "hold_ps", "overflow", "DRC_count", "area_um2"]
if len(sys.argv) != len(HEADER) + 1:
    sys.exit(f"record_run: give {' '.join(HEADER)}")

# Create the table with its header, or append to it
table = pathlib.Path(__file__).resolve().parents[2] / "runs" / "runs.csv"
new = not table.exists()
with table.open("a", newline="") as output:
    writer = csv.writer(output)
    if new:
        writer.writerow(HEADER)
    writer.writerow(sys.argv[1:])
print(f"record_run: {'created' if new else 'appended to'} {table}: {' '.join(sys.argv[1:])}")
