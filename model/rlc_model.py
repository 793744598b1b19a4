#!/usr/bin/env python3
"""Reference model of the segmentation array as seen at its ports."""

import argparse
import os
import sys

BEAT_BYTES = 16


# PAYLOAD PATTERN

def payload_byte(gid, offset):
    # Same mix as the testbench, so a byte can be recomputed from the SDU id.
    x = (gid * 0x9E3779B1 + offset * 0x85EBCA77 + 0x165667B1) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & 0xFFFFFFFF
    x ^= x >> 12
    return (x >> 8) & 0xFF


def header_bytes(sn18):
    return 6 if sn18 else 5


# BEARER STATE

class Sdu:
    def __init__(self, length, gid, sn, h, position):
        self.length = length
        self.gid = gid
        self.sn = sn
        self.h = h
        self.position = position  # first virtual byte in the bearer stream

    @property
    def span(self):
        return self.length + self.h


class Bearer:
    def __init__(self):
        self.lcid = 0
        self.sn18 = False
        self.sdus = []
        self.next_sn = 0
        self.stream_end = 0   # virtual bytes credited so far
        self.reserved = 0     # virtual bytes reserved so far
        self.flushing = False

    def configure(self, lcid, sn18):
        if self.reserved != self.stream_end or self.flushing:
            return False
        self.lcid = lcid
        self.sn18 = sn18
        self.next_sn = 0
        return True

    def enqueue(self, length, gid):
        if not 1 <= length <= 9000:
            raise ValueError("SDU length out of range")
        h = header_bytes(self.sn18)
        sdu = Sdu(length, gid, self.next_sn, h, self.stream_end)
        self.next_sn = (self.next_sn + 1) % (1 << (18 if self.sn18 else 12))
        self.sdus.append(sdu)
        self.stream_end += sdu.span
        return sdu

    @property
    def avail(self):
        return self.stream_end - self.reserved

    def reserve(self, budget):
        if budget <= 8 or self.flushing:
            length = 0
        else:
            length = min(budget - 8, self.avail)
        start = self.reserved
        self.reserved += length
        return start, length

    def flush(self):
        passed = [s for s in self.sdus if s.position + s.span > self.reserved]
        self.reserved = self.stream_end
        return passed

    def sdu_at(self, position):
        for sdu in self.sdus:
            if sdu.position <= position < sdu.position + sdu.span:
                return sdu
        raise ValueError("position outside the queue")


# SEGMENTATION

class Piece:
    def __init__(self, sdu, so, length):
        self.sdu = sdu
        self.so = so
        self.length = length

    @property
    def si(self):
        first = self.so == 0
        last = self.so + self.length == self.sdu.length
        return (0 if first else 2) | (0 if last else 1)


def cut(bearer, start, length):
    """Pieces of the range [start, start + length) of the virtual stream."""
    pieces = []
    position = start
    remaining = length
    while remaining > 0:
        sdu = bearer.sdu_at(position)
        a = position - sdu.position
        b = min(sdu.span, a + remaining)
        if b > sdu.h:
            so = 0 if a <= sdu.h else a - sdu.h
            pieces.append(Piece(sdu, so, b - sdu.h - so))
        remaining -= b - a
        position += b - a
    return pieces


def subpdu(piece, lcid, sn18):
    """Bytes of one subPDU: MAC subheader, RLC header, SO and payload."""
    si = piece.si
    sn = piece.sdu.sn
    rlc = []
    if sn18:
        rlc.append(0x80 | (si << 4) | ((sn >> 16) & 0x3))
        rlc.append((sn >> 8) & 0xFF)
        rlc.append(sn & 0xFF)
    else:
        rlc.append(0x80 | (si << 4) | ((sn >> 8) & 0xF))
        rlc.append(sn & 0xFF)
    if si & 2:
        rlc.append((piece.so >> 8) & 0xFF)
        rlc.append(piece.so & 0xFF)
    rlc.extend(payload_byte(piece.sdu.gid, piece.so + i) for i in range(piece.length))
    length = len(rlc)
    return bytes([0x40 | (lcid & 0x3F), (length >> 8) & 0xFF, length & 0xFF] + rlc)


class Beat:
    def __init__(self, data, be, first, last, eog, carrier, pad):
        self.data = data
        self.be = be
        self.first = first
        self.last = last
        self.eog = eog
        self.carrier = carrier
        self.pad = pad


def grant_beats(bearer, budget, carrier):
    """Reserve a grant on the bearer and return its output beats."""
    start, length = bearer.reserve(budget)
    pieces = cut(bearer, start, length)
    units = [subpdu(p, bearer.lcid, bearer.sn18) for p in pieces]
    carried = sum(len(u) for u in units)
    if carried > budget:
        raise AssertionError("grant carries more than its budget")
    pad = budget - carried
    if not units:
        return [Beat(0, 0, 0, 0, 1, carrier, budget)], pieces
    beats = []
    for index, unit in enumerate(units):
        chunks = [unit[i:i + BEAT_BYTES] for i in range(0, len(unit), BEAT_BYTES)]
        for number, chunk in enumerate(chunks):
            first = int(number == 0)
            last = int(number == len(chunks) - 1)
            eog = int(last and index == len(units) - 1)
            data = int.from_bytes(chunk, "little")
            be = (1 << len(chunk)) - 1
            beats.append(Beat(data, be, first, last, eog, carrier, pad if eog else 0))
    return beats, pieces


# DIRECTED SCENARIOS

OP_CONFIG = 1
OP_SDU = 2
OP_QUIET = 3
OP_GRANT = 4
OP_LATENCY = 5
OP_END = 15


class Scenario:
    def __init__(self, name, gid_base):
        self.name = name
        self.ops = []
        self.beats = []
        self.bearers = {}
        self.next_gid = gid_base

    def bearer(self, number):
        return self.bearers.setdefault(number, Bearer())

    def configure(self, number, lcid, sn18):
        if not self.bearer(number).configure(lcid, sn18):
            raise AssertionError("configure of a busy bearer in a scenario")
        self.ops.append((OP_CONFIG << 60) | (int(sn18) << 14) | (lcid << 8) | number)

    def sdu(self, number, length):
        gid = self.next_gid
        self.next_gid += 1
        self.bearer(number).enqueue(length, gid)
        self.ops.append((OP_SDU << 60) | (gid << 32) | (length << 16) | number)

    def quiet(self):
        self.ops.append(OP_QUIET << 60)

    def grant(self, port, number, budget, carrier=0, latency=False):
        op = OP_LATENCY if latency else OP_GRANT
        self.ops.append((op << 60) | (port << 40) | (budget << 16) | (carrier << 8) | number)
        beats, pieces = grant_beats(self.bearer(number), budget, carrier)
        for beat in beats:
            self.beats.append((port, beat))
        return beats, pieces

    def write(self, folder, command):
        ops_path = os.path.join(folder, self.name + "_ops.hex")
        beats_path = os.path.join(folder, self.name + "_beats.hex")
        with open(ops_path, "w") as out:
            out.write("// generated by: %s\n" % command)
            for op in self.ops + [OP_END << 60]:
                out.write("%016x\n" % op)
        with open(beats_path, "w") as out:
            out.write("// generated by: %s\n" % command)
            for port, beat in self.beats:
                flags = (beat.first << 3) | (beat.last << 2) | (beat.eog << 1) | 1
                out.write("%x%x%x%04x%04x%032x\n" % (port, flags, beat.carrier, beat.pad, beat.be, beat.data))
            out.write("%x%x%x%04x%04x%032x\n" % (0, 0, 0, 0, 0, 0))
        return ops_path, beats_path


def scenario_segment():
    s = Scenario("segment", 0x100000)

    # Header offsets 0 to 8, both SN sizes
    for sn18, first_bearer in ((False, 16), (True, 48)):
        for offset in range(9):
            number = first_bearer + offset
            s.configure(number, (number % 60) + 1, sn18)
            s.sdu(number, 100)
            s.sdu(number, 90)
        s.quiet()
        for offset in range(9):
            number = first_bearer + offset
            h = header_bytes(sn18)
            s.grant(offset % 4, number, 8 + 100 + h + offset, carrier=offset % 16)
        s.quiet()
        for offset in range(9):
            number = first_bearer + offset
            s.grant((offset + 1) % 4, number, 300, carrier=(offset + 3) % 16)
        s.quiet()

    # Ranges that end inside the first SDU's header
    for offset in range(9):
        number = 80 + offset
        s.configure(number, 7, offset % 2 == 1)
        s.sdu(number, 40)
    s.quiet()
    for offset in range(9):
        s.grant(offset % 4, 80 + offset, 8 + offset, carrier=2)
    s.quiet()
    for offset in range(9):
        s.grant(offset % 4, 80 + offset, 100, carrier=5)
    s.quiet()

    # Budgets of 8 bytes and less give the empty beat
    s.configure(100, 12, False)
    s.sdu(100, 300)
    s.quiet()
    for port, budget in enumerate((0, 1, 8, 9)):
        s.grant(port, 100, budget, carrier=port)
        s.quiet()

    # Middle segments and a grant that spans several SDUs
    s.configure(101, 33, True)
    s.sdu(101, 1500)
    for _ in range(3):
        s.sdu(101, 64)
    s.quiet()
    for port, budget in enumerate((508, 500, 700, 2000)):
        s.grant(port, 101, budget, carrier=9)
        s.quiet()

    # Pad with B = 4096 on a 500-byte queue
    s.configure(102, 3, False)
    s.sdu(102, 500)
    s.quiet()
    s.grant(2, 102, 4096, carrier=15)
    s.quiet()

    # Lone grant resuming 1300 bytes into a 1500-byte SDU
    s.configure(103, 4, False)
    s.sdu(103, 1500)
    s.quiet()
    s.grant(1, 103, 8 + 5 + 1300, carrier=1)
    s.quiet()
    s.grant(3, 103, 2000, carrier=1, latency=True)
    s.quiet()
    return s


SCENARIOS = {"segment": scenario_segment}


# SELF TEST

def check(condition, message):
    if not condition:
        raise AssertionError(message)


def self_test():
    # Empty beat for B <= 8 and for an empty bearer
    bearer = Bearer()
    beats, _ = grant_beats(bearer, 4000, 3)
    check(len(beats) == 1 and beats[0].be == 0 and beats[0].eog and beats[0].pad == 4000, "empty bearer")
    bearer.enqueue(100, 1)
    beats, _ = grant_beats(bearer, 8, 0)
    check(len(beats) == 1 and beats[0].pad == 8 and bearer.reserved == 0, "B <= 8 reserves nothing")

    # Range ending inside the header bytes is padding
    for offset in range(1, 6):
        bearer = Bearer()
        bearer.enqueue(100, 2)
        beats, pieces = grant_beats(bearer, 8 + offset, 0)
        check(not pieces and beats[0].pad == 8 + offset, "header padding")
        beats, pieces = grant_beats(bearer, 300, 0)
        check(len(pieces) == 1 and pieces[0].si == 0 and pieces[0].length == 100, "whole SDU after padding")
        check(beats[-1].pad == 300 - 105, "pad after header padding")

    # First segment, then last segment with SO
    bearer = Bearer()
    bearer.enqueue(1500, 3)
    beats, pieces = grant_beats(bearer, 8 + 5 + 1300, 0)
    check(pieces[0].si == 1 and pieces[0].length == 1300, "first segment")
    check(beats[-1].pad == 8, "first segment pad")
    beats, pieces = grant_beats(bearer, 2000, 0)
    check(pieces[0].si == 2 and pieces[0].so == 1300 and pieces[0].length == 200, "last segment")
    check(beats[-1].pad == 2000 - 207, "last segment pad")
    unit = subpdu(pieces[0], 9, False)
    check(unit[:7] == bytes([0x49, 0x00, 0xCC, 0xA0, 0x00, 0x05, 0x14]), "12-bit header bytes")

    # 18-bit SN header
    bearer = Bearer()
    bearer.configure(63, True)
    bearer.sn18 = True
    bearer.next_sn = 0x2ABCD
    bearer.enqueue(20, 4)
    beats, pieces = grant_beats(bearer, 8 + 6 + 10, 0)
    unit = subpdu(pieces[0], 63, True)
    check(unit[:6] == bytes([0x7F, 0x00, 0x0D, 0x92, 0xAB, 0xCD]), "18-bit header bytes")
    beats, pieces = grant_beats(bearer, 100, 0)
    unit = subpdu(pieces[0], 63, True)
    check(unit[:8] == bytes([0x7F, 0x00, 0x0F, 0xA2, 0xAB, 0xCD, 0x00, 0x0A]), "18-bit header with SO")

    # Pad with B = 4096 on a 500-byte queue
    bearer = Bearer()
    bearer.enqueue(500, 5)
    beats, _ = grant_beats(bearer, 4096, 0)
    check(beats[-1].pad == 4096 - 505 and beats[-1].eog and sum(bin(b.be).count("1") for b in beats) == 505, "pad 4096")

    # Two grants in one cycle, the second finds nothing left
    bearer = Bearer()
    bearer.enqueue(64, 6)
    _, first = grant_beats(bearer, 1000, 0)
    beats, second = grant_beats(bearer, 1000, 0)
    check(len(first) == 1 and not second and beats[0].pad == 1000, "same-cycle pair")

    # Grant never exceeds B, for every budget on a mixed queue
    for budget in range(0, 700):
        bearer = Bearer()
        for length in (1, 7, 64, 130):
            bearer.enqueue(length, length)
        total = 0
        while bearer.avail:
            beats, pieces = grant_beats(bearer, max(budget, 9), 0)
            carried = sum(bin(b.be).count("1") for b in beats)
            check(carried <= max(budget, 9), "budget exceeded")
            check(all(p.length > 0 for p in pieces), "subPDU without payload")
            total += sum(p.length for p in pieces)
        check(total == 1 + 7 + 64 + 130, "bytes lost or repeated")
    print("model self test passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    vectors = sub.add_parser("vectors", help="write directed vectors")
    vectors.add_argument("--out", default="tests/cases")
    sub.add_parser("selftest", help="check the model on worked cases")
    args = parser.parse_args()

    if args.command == "selftest":
        self_test()
        return 0

    command = "python3 model/rlc_model.py vectors --out %s" % args.out
    for name, build in SCENARIOS.items():
        paths = build().write(args.out, command)
        print("wrote %s" % " ".join(paths))
    return 0


if __name__ == "__main__":
    sys.exit(main())
