import argparse
import hashlib
import struct
import sys

# GDSII records whose body starts with two time stamps (modification and access)
DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def digest(path):
    """sha256 of the stream with every time stamp zeroed, so that two writes of one layout agree."""
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: stream ends inside a record header")
            length, kind, _ = struct.unpack(">HBB", header)
            if length < 4:
                raise ValueError(f"{path}: record {records} has length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: stream ends inside record {records}")
            if kind in DATED:
                body = bytes(24) + body[24:]
            sha.update(header + body)
            records += 1
            if kind == 0x04:
                break
    return sha.hexdigest(), records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    arguments = parser.parse_args()
    digests = set()
    for path in arguments.gds:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds digest: FAIL {error}")
            return 1
        digests.add(value)
        print(f"gds digest: {value} {records} records {path}")
    if len(arguments.gds) > 1:
        same = len(digests) == 1
        print(f"gds digest: {'the layouts are the same' if same else 'FAIL the layouts differ'}")
        return 0 if same else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
