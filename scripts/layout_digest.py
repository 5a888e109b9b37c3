#!/usr/bin/env python3
# ============================================================================
# layout_digest.py: digests of a routed DEF and its GDS, and their comparison
# ============================================================================
#
# The DEF is hashed as it is. The GDS is hashed record by record with the
# modification and access dates of BGNLIB and BGNSTR set to zero, because
# the stream writer stamps the time of each run there; every other byte
# counts.
#
#   layout_digest.py --def A.def --gds A.gds                    digests
#   layout_digest.py --def A.def --gds A.gds --against B.def B.gds
#                                                                 fail unless equal
#   layout_digest.py --def A.def --gds A.gds --label L --expect FILE
#                                                                 fail unless equal to
#                                                                 the digests of L in FILE
#   layout_digest.py ... --fault                                 one shape record of
#                   the layout's GDS changed first; the comparison must fail

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
XY = 0x1003


def def_digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def gds_digest(path, fault=False):
    """sha256 of the stream without dates, and the number of records."""
    digest = hashlib.sha256()
    records = 0
    changed = not fault
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"{path}: stream ends inside a record header")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"{path}: bad record length {length} at byte {offset}")
        record = bytearray(data[offset:offset + length])
        if kind in (BGNLIB, BGNSTR):
            record[4:] = bytes(length - 4)
        elif kind == XY and not changed and length >= 12:
            x = struct.unpack(">i", record[4:8])[0]
            record[4:8] = struct.pack(">i", x + 1)
            changed = True
        digest.update(record)
        records += 1
        offset += length
        if kind == 0x0400:          # ENDLIB; the rest is padding
            break
    if not changed:
        raise SystemExit(f"{path}: no shape record to change for the fault")
    return digest.hexdigest(), records


def read_expected(path, label):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not line.startswith("#") and words[0] == label:
                if len(words) != 3:
                    raise SystemExit(f"{path}: cannot read {line.strip()}")
                return words[1], words[2]
    raise SystemExit(f"{path}: no digest for {label}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--label", default="layout")
    parser.add_argument("--against", nargs=2, metavar=("DEF", "GDS"),
                        help="reference layout that must be equal")
    parser.add_argument("--expect", help="file of released digests: label, DEF sha256, GDS sha256")
    parser.add_argument("--fault", action="store_true",
                        help="change one shape of the layout's GDS first; the comparison must fail")
    args = parser.parse_args()

    def_hash = def_digest(args.def_file)
    gds_hash, records = gds_digest(args.gds, fault=args.fault)
    print(f"{args.label}: DEF sha256 {def_hash}")
    print(f"{args.label}: GDS sha256 without dates {gds_hash} ({records} records)"
          f"{' with one shape changed' if args.fault else ''}")
    print(f"digest {args.label} {def_hash} {gds_hash}")
    if args.against:
        ref_def = def_digest(args.against[0])
        ref_gds, _ = gds_digest(args.against[1])
    elif args.expect:
        ref_def, ref_gds = read_expected(args.expect, args.label)
    else:
        return 0
    print(f"reference: DEF sha256 {ref_def}")
    print(f"reference: GDS sha256 without dates {ref_gds}")
    same = def_hash == ref_def and gds_hash == ref_gds
    if args.fault:
        if same:
            print("layout_digest: FAIL the changed layout compared equal")
            return 1
        print("layout_digest: the changed layout differs, as it must")
        return 0
    if not same:
        print(f"layout_digest: FAIL {args.label} differs from the reference"
              f" ({'DEF' if def_hash != ref_def else 'GDS'})")
        return 1
    print(f"layout_digest: {args.label} equals the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
