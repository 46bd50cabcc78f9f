#!/usr/bin/env python3
"""Answer register requests and send a lossy data stream on the loopback interface.

A stand-in for trying the host programs. It keeps the window rules and session
tags but none of the device's timing, priorities or request buffer.
"""
import argparse
import random
import select
import socket
import struct
import time

parser = argparse.ArgumentParser()
parser.add_argument("--port", type=int, default=50000)
parser.add_argument("--host-port", type=int, default=50001)
parser.add_argument("--fragments", type=int, default=2000)
parser.add_argument("--words", type=int, default=500, help="words per fragment")
parser.add_argument("--rate", type=float, default=5000.0, help="fragments per second")
parser.add_argument("--drop", type=float, default=0.01, help="share of first sends lost")
parser.add_argument("--start", type=lambda text: int(text, 0), default=0, help="next at the start")
parser.add_argument("--session", type=int, default=0)
parser.add_argument("--reset-at", type=int, default=-1, help="fragment before which eth is reset")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--serve", type=float, default=0.0, help="seconds to stay up for register access")
arguments = parser.parse_args()
random.seed(arguments.seed)

device = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
device.bind(("127.0.0.1", arguments.port))
host = ("127.0.0.1", arguments.host_port)

registers = {0x0000: 0x48444151, 0x0001: 0x00010003, 0x0003: 0x00002001, 0x0040: 0, 0x0041: 0x800000}
sdram = {}
session = arguments.session
base = next_number = arguments.start
window = {}
last_advance = time.monotonic()
fragment = 0
started = time.monotonic()
words_sent = 0


def data_datagram(number, flags, words):
    return struct.pack(">BBHI", 1, flags, session, number) + b"".join(struct.pack(">I", w) for w in words)


def fragment_words(index):
    return [0xE0000000 | (index & 0xFFFFFF)] + [(index << 12 | i) & 0x7FFFFFFF for i in range(1, arguments.words)]


def register_request(payload, source, tag):
    global base
    reply = bytearray(struct.pack(">BBHI", 5, 0, tag, 0))
    blocks = []
    for offset in range(0, len(payload), 8):
        opcode, length, address, data = struct.unpack(">BBHI", payload[offset:offset + 8])
        if opcode == 1:
            if 0x0100 <= address <= 0x01FF:
                data = sdram.get(registers.get(0x0046, 0), 0)
                registers[0x0046] = (registers.get(0x0046, 0) + 1) % (1 << 23)
            elif address == 0x0029:
                data = session
            elif address == 0x002A:
                data = base
            elif address == 0x002B:
                data = next_number
            else:
                data = registers.get(address, 0)
        elif opcode == 2:
            if 0x0100 <= address <= 0x01FF:
                sdram[registers.get(0x0046, 0)] = data
                registers[0x0046] = (registers.get(0x0046, 0) + 1) % (1 << 23)
            else:
                registers[address] = data
        elif opcode == 3:
            words = []
            for index in range(length + 1):
                if 0x0100 <= (address + index) & 0xFFFF <= 0x01FF:
                    words.append(sdram.get(registers.get(0x0046, 0), 0))
                    registers[0x0046] = (registers.get(0x0046, 0) + 1) % (1 << 23)
                else:
                    words.append(registers.get((address + index) & 0xFFFF, 0))
            blocks.append(struct.pack(">BBHI", 6, 0, tag, 0) + b"".join(struct.pack(">I", w) for w in words))
        reply += struct.pack(">BBHI", opcode, length, address, data)
    device.sendto(bytes(reply), source)
    for block in blocks:
        device.sendto(block, source)


while fragment < arguments.fragments or window or time.monotonic() < started + arguments.serve:
    now = time.monotonic()

    # new fragment when its time has come and the window has room
    due = started + fragment / arguments.rate
    if fragment < arguments.fragments and now >= due and len(window) < 480:
        if fragment == arguments.reset_at:
            session = (session + 1) & 0xFFFF
            base = next_number = registers.get(0x002C, 0)
            window.clear()
        words = fragment_words(fragment)
        pieces = [words[i:i + 366] for i in range(0, len(words), 366)]
        for index, piece in enumerate(pieces):
            flags = (1 if index == 0 else 0) | (2 if index == len(pieces) - 1 else 0)
            datagram = data_datagram(next_number, flags, piece)
            window[next_number] = datagram
            if random.random() >= arguments.drop:
                device.sendto(datagram, host)
            next_number = (next_number + 1) & 0xFFFFFFFF
        fragment += 1

    # retransmit timeout of 0.5 ms
    if window and now - last_advance > 0.0005:
        device.sendto(window[base], host)
        last_advance = now

    ready, _, _ = select.select([device], [], [], 0.0002)
    while ready:
        message, source = device.recvfrom(2048)
        kind, _, tag, number = struct.unpack(">BBHI", message[:8])
        if kind == 4:
            register_request(message[8:], source, tag)
        elif kind == 2 and 0 < (number - base) & 0xFFFFFFFF <= (next_number - base) & 0xFFFFFFFF:
            while base != number:
                window.pop(base, None)
                base = (base + 1) & 0xFFFFFFFF
            last_advance = now
        elif kind == 3 and (number - base) & 0xFFFFFFFF < (next_number - base) & 0xFFFFFFFF:
            device.sendto(window[number], host)
        ready, _, _ = select.select([device], [], [], 0)

print(f"fake device: {fragment} fragments sent, session {session}, base {base}, next {next_number}")
