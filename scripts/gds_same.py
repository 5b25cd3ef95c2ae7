#!/usr/bin/env python3
# BGNLIB and BGNSTR carry the time a file was written, so two streams of
# one layout differ there alone; they are left out of the comparison
import hashlib
import sys

DATED = {0x0102, 0x0502}


def records(path):
    with open(path, "rb") as stream:
        offset = 0
        while True:
            head = stream.read(4)
            if not head:
                return
            if len(head) < 4:
                raise EOFError(f"{path}: ends inside a record header at {offset}")
            length = int.from_bytes(head[:2], "big")
            kind = int.from_bytes(head[2:], "big")
            if length < 4:
                raise EOFError(f"{path}: record of length {length} at {offset}")
            body = stream.read(length - 4)
            if len(body) < length - 4:
                raise EOFError(f"{path}: ends inside a record at {offset}")
            yield offset, kind, body
            offset += length


def digest(path):
    hash = hashlib.sha256()
    count = 0
    try:
        for _, kind, body in records(path):
            count += 1
            hash.update(kind.to_bytes(2, "big") + len(body).to_bytes(2, "big"))
            if kind not in DATED:
                hash.update(body)
    except EOFError as error:
        print(f"GDS UNREADABLE: {error}")
        return 2
    print(f"{hash.hexdigest()}  {path}  ({count} records, dates left out)")
    return 0


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--digest":
        return digest(sys.argv[2])
    if len(sys.argv) != 3:
        print("usage: gds_same.py A.gds B.gds, or gds_same.py --digest A.gds", file=sys.stderr)
        return 2
    first, second = sys.argv[1:]
    count = 0
    dated = 0
    try:
        pairs = zip(records(first), records(second))
        for (offset, kind_a, body_a), (_, kind_b, body_b) in pairs:
            count += 1
            if kind_a != kind_b or len(body_a) != len(body_b):
                print(f"GDS DIFFER at record {count} (byte {offset}): type {kind_a:04x} against {kind_b:04x}")
                return 1
            if kind_a in DATED:
                dated += 1
                continue
            if body_a != body_b:
                print(f"GDS DIFFER at record {count} (byte {offset}), type {kind_a:04x}")
                return 1
        rest_a = sum(1 for _ in records(first)) - count
        rest_b = sum(1 for _ in records(second)) - count
    except EOFError as error:
        print(f"GDS UNREADABLE: {error}")
        return 2
    if rest_a or rest_b:
        print(f"GDS DIFFER: {count} records alike, then {rest_a} and {rest_b} more")
        return 1
    print(f"GDS SAME: {count} records, {dated} dated records left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
