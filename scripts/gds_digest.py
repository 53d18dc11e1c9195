# Run as: python3 scripts/gds_digest.py LAYOUT.gds DIGEST.txt
#
# The digest of a GDS stream for scripts/db_digest.py --compare: one line
# "gds_content RECORDS SHA-256", the hash taken over every record of the
# stream with the dates of its BGNLIB and BGNSTR records set to zero. The
# stream writer stamps each library and structure with the time of writing
# (two dates of six 2-byte fields each), so two streams of the same layout
# written at different times differ in those bytes and in no other. A record
# whose length runs past the end of the file, or a stream without ENDLIB,
# stops the digest.
import hashlib
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    at = 0
    records = 0
    dates = 0
    ended = False
    while at + 4 <= len(data):
        length = int.from_bytes(data[at:at + 2], "big")
        kind = int.from_bytes(data[at + 2:at + 4], "big")
        if length < 4 or at + length > len(data):
            sys.exit(f"FAIL gds digest: record of length {length} at byte {at} of {path}")
        record = data[at:at + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"FAIL gds digest: date record of length {length} at byte {at} of {path}")
            record = record[:4] + bytes(24)
            dates += 1
        sha.update(record)
        records += 1
        at += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        sys.exit(f"FAIL gds digest: no ENDLIB in {path}")
    # A stream may be padded to a block size after ENDLIB with zeros only.
    if any(data[at:]):
        sys.exit(f"FAIL gds digest: data after ENDLIB in {path}")
    return records, dates, sha.hexdigest()


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds_digest.py LAYOUT.gds DIGEST.txt")
    records, dates, value = digest(sys.argv[1])
    with open(sys.argv[2], "w") as out:
        out.write(f"# {sys.argv[1]}: {records} records, {dates} dates set to zero (scripts/gds_digest.py)\n")
        out.write(f"gds_content {records} {value}\n")
    print(f"gds digest: {records} records, {dates} dates set to zero")
