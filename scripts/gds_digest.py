import hashlib
import struct
import sys

# SHA-256 of a GDS stream with the dates of its library and structure
# headers zeroed, since the writer stamps each file with the time of writing
BGNLIB = 0x0102
BGNSTR = 0x0502

for path in sys.argv[1:]:
    data = bytearray(open(path, "rb").read())
    position = 0
    headers = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_digest: {path}: record of length {length} at byte {position} can't be read")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"gds_digest: {path}: header of length {length} at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            headers += 1
        position += length
        if record == 0x0400:
            break
    if headers == 0 or position > len(data):
        sys.exit(f"gds_digest: {path}: no library header or no end of library")
    print(f"{hashlib.sha256(data).hexdigest()}  {path}")
