# Run as: python3 tests/flow/gds_digest_fails.py LAYOUT.gds FOLDER
#
# Shows that scripts/gds_digest.py ignores only the dates: a copy with every
# BGNLIB and BGNSTR date changed must give the same digest, and a copy with
# one byte changed in the first BOUNDARY's XY record must give another.
import subprocess
import sys

layout, folder = sys.argv[1], sys.argv[2]
data = bytearray(open(layout, "rb").read())
dated = bytearray(data)
changed = bytearray(data)
at = 0
first_xy = None
while at + 4 <= len(data):
    length = int.from_bytes(data[at:at + 2], "big")
    kind = int.from_bytes(data[at + 2:at + 4], "big")
    if kind in (0x0102, 0x0502):
        dated[at + 4:at + 28] = bytes((b + 1) % 256 for b in data[at + 4:at + 28])
    if kind == 0x1003 and first_xy is None:
        first_xy = at
    if kind == 0x0400:
        break
    at += length
if first_xy is None:
    sys.exit("FAIL gds digest test: no XY record in the layout")
changed[first_xy + 7] ^= 1
for name, content in (("dated", dated), ("changed", changed)):
    open(f"{folder}/{name}.gds", "wb").write(content)
results = {}
for name, path in (("good", layout), ("dated", f"{folder}/dated.gds"), ("changed", f"{folder}/changed.gds")):
    subprocess.run([sys.executable, "scripts/gds_digest.py", path, f"{folder}/{name}.gds.txt"], check=True)
compare = lambda a, b: subprocess.run([sys.executable, "scripts/db_digest.py", "--compare",
                                      f"{folder}/{a}.gds.txt", f"{folder}/{b}.gds.txt"]).returncode
if compare("good", "dated") != 0:
    sys.exit("FAIL gds digest test: a copy with other dates gave another digest")
if compare("good", "changed") == 0:
    sys.exit("FAIL gds digest test: a copy with one coordinate changed gave the same digest")
print("PASS gds digest test: dates ignored, a changed coordinate found")
