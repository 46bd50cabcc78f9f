#!/usr/bin/env python3
"""Check a run file written from the fake device: every fragment once, in order, with its words."""
import struct
import sys

words_per_fragment = int(sys.argv[2])
with open(sys.argv[1], "rb") as run:
    magic, version, _ = struct.unpack("<8sII", run.read(16))
    assert magic == b"HDAQRUN\0" and version == 1, "bad file header"
    expected = None
    count = 0
    while True:
        record = run.read(24)
        if not record:
            break
        words, first, session, _, _, arrival = struct.unpack("<IIHHIQ", record)
        data = struct.unpack(f">{words}I", run.read(4 * words))
        index = data[0] & 0xFFFFFF
        assert data[0] >> 24 == 0xE0 and words == words_per_fragment, f"record {count}: bad fragment"
        assert all(data[i] == (index << 12 | i) & 0x7FFFFFFF for i in range(1, words)), f"record {count}: words"
        assert expected is None or index == expected, f"record {count}: fragment {index}, expected {expected}"
        expected = index + 1
        count += 1
print(f"run file: {count} fragments in order, words as sent, last fragment {expected - 1 if count else None}")
