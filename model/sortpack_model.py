#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

MASK64 = (1 << 64) - 1
MAX_ELEMENTS = 256
MAX_ENTRIES = 45
PUT = 0
ADD = 1


# ADDRESS FIELDS

def node_of(address):
    return (address >> 32) & 0xFFFF


def page_of(address):
    return (address >> 21) & 0x7FF


def offset_of(address):
    return address & 0x1FFFFF


def effective_max_entries(max_entries):
    if max_entries == 0 or max_entries > MAX_ENTRIES:
        return MAX_ENTRIES
    return max_entries


# SORT AND MERGE

def merge_entries(elements, operation):
    """Entries (address, data) in address order, one per distinct address."""
    keyed = sorted((address, index, data) for index, (address, data) in enumerate(elements))
    entries = []
    for address, _, data in keyed:
        if entries and entries[-1][0] == address:
            if operation == ADD:
                entries[-1][1] = (entries[-1][1] + data) & MASK64
            else:
                entries[-1][1] = data
        else:
            entries.append([address, data])
    return [(address, data) for address, data in entries]


def split_packets(entries, max_entries):
    """Lists of entries, one per packet, every packet but a run's last one full."""
    limit = effective_max_entries(max_entries)
    packets = []
    run = []
    for entry in entries:
        if run and (entry[0] >> 21) != (run[0][0] >> 21):
            packets += [run[i:i + limit] for i in range(0, len(run), limit)]
            run = []
        run.append(entry)
    if run:
        packets += [run[i:i + limit] for i in range(0, len(run), limit)]
    return packets


# PACKET WORDS

def header_word(address, operation, last, count, tag, sequence):
    word = node_of(address)
    word |= page_of(address) << 16
    word |= (operation & 1) << 27
    word |= (1 if last else 0) << 28
    word |= (count & 0xFF) << 32
    word |= (tag & 0xFF) << 48
    word |= (sequence & 0xFF) << 64
    return word


def body_words(packet):
    words = []
    for first in range(0, len(packet), 3):
        word = 0
        for slot, (address, data) in enumerate(packet[first:first + 3]):
            word |= ((offset_of(address) << 64) | data) << (85 * slot)
        words.append(word)
    return words


def vector_words(elements, operation, max_entries=MAX_ENTRIES, tag=0, sequence=0):
    """(tuser, tlast, tdata) for every word that a vector sends."""
    packets = split_packets(merge_entries(elements, operation), max_entries)
    words = []
    for number, packet in enumerate(packets):
        last = number == len(packets) - 1
        words.append((1, 0, header_word(packet[0][0], operation, last, len(packet), tag, sequence)))
        body = body_words(packet)
        for position, word in enumerate(body):
            words.append((0, 1 if position == len(body) - 1 else 0, word))
    return words


# HOST BEATS

def element_field(address, data, reserved=0):
    return ((reserved & 0xFFFF) << 112) | ((address & ((1 << 48) - 1)) << 64) | (data & MASK64)


def vector_beats(elements, operation, first_marker=True, last_marker=True, noise=None):
    """(tuser, tlast, tdata) beats that carry a vector, two elements a beat.

    With a random generator as noise, the reserved bits are filled, later beats carry the other operation
    and beats before the last mark their upper element invalid, all of which the port ignores.
    """
    beats = []
    for start in range(0, len(elements), 2):
        pair = elements[start:start + 2]
        reserved = [noise.getrandbits(16) if noise else 0 for _ in range(2)]
        data = element_field(*pair[0], reserved[0])
        upper = len(pair) == 2
        if upper:
            data |= element_field(*pair[1], reserved[1]) << 128
        first = first_marker and start == 0
        last = last_marker and start + 2 >= len(elements)
        operation_bit = operation & 1
        upper_bit = 1 if upper or not last else 0
        if noise and not first:
            operation_bit ^= 1
        if noise and not last:
            upper_bit = noise.getrandbits(1)
        user = operation_bit | (upper_bit << 1) | ((1 if first else 0) << 2)
        beats.append((user, 1 if last else 0, data))
    return beats


class Ingress:
    """The host port's vector rules applied to a stream of accepted beats."""

    def __init__(self):
        self.open = False
        self.discarding = False
        self.elements = []
        self.operation = PUT
        self.vectors = []
        self.overlong = 0
        self.truncated = 0

    def _close(self):
        self.vectors.append((self.elements, self.operation))
        self.open = False
        self.elements = []

    def beat(self, user, last, data):
        if user & 4:
            if self.open:
                self.truncated += 1
                self._close()
            self.open = True
            self.discarding = False
            self.operation = user & 1
            self.elements = []
        elif not self.open and not self.discarding:
            return
        if self.discarding:
            if last:
                self.discarding = False
            return
        halves = [data & ((1 << 128) - 1)]
        if not last or user & 2:
            halves.append(data >> 128)
        for half in halves:
            element = ((half >> 64) & ((1 << 48) - 1), half & MASK64)
            if len(self.elements) == MAX_ELEMENTS:
                self.overlong += 1
                self._close()
                self.discarding = not last
                return
            self.elements.append(element)
        if last:
            self._close()


def stream_words(beats, max_entries=MAX_ENTRIES, tag=0):
    """Every word that a stream of beats sends, from a core reset on, and the ingress state."""
    ingress = Ingress()
    for beat in beats:
        ingress.beat(*beat)
    words = []
    for sequence, (elements, operation) in enumerate(ingress.vectors):
        words += vector_words(elements, operation, max_entries, tag, sequence & 0xFF)
    return words, ingress


# DIRECTED CASES

def address(node, page, offset):
    return (node << 32) | (page << 21) | offset


def directed_stream(seed=1):
    generator = random.Random(seed)
    beats = []

    def data():
        return generator.getrandbits(64)

    # beats without a first marker are discarded
    stray = [(address(3, 3, 8 * i), data()) for i in range(4)]
    beats += vector_beats(stray, PUT, first_marker=False, noise=generator)

    # one element
    beats += vector_beats([(address(0x0001, 0x002, 0x00100), data())], PUT, noise=generator)

    # nine elements with duplicates, add
    nine = [(address(0x0010, 0x7FF, 8 * generator.randrange(4)), data()) for _ in range(9)]
    beats += vector_beats(nine, ADD, noise=generator)

    # 65 elements on three pages, put with duplicates
    pages = [(0x0002, 0x010), (0x0002, 0x011), (0xFFFF, 0x000)]
    mixed = []
    for _ in range(65):
        node, page = generator.choice(pages)
        mixed.append((address(node, page, 8 * generator.randrange(40)), data()))
    beats += vector_beats(mixed, PUT, noise=generator)

    # a run of 50 entries and one of 100
    long_run = [(address(0x0100, 0x123, 0x1FFFF8 - 8 * i), data()) for i in range(50)]
    long_run += [(address(0x0100, 0x124, 16 * i), data()) for i in range(100)]
    generator.shuffle(long_run)
    beats += vector_beats(long_run, ADD, noise=generator)

    # all duplicates, add wraps modulo 2**64
    same = [(address(0x0042, 0x001, 0x00040), MASK64 - i) for i in range(16)]
    beats += vector_beats(same, ADD, noise=generator)

    # overlong, 260 elements
    overlong = [(address(0x0005, generator.randrange(4), 8 * generator.randrange(64)), data()) for _ in range(260)]
    beats += vector_beats(overlong, PUT, noise=generator)

    # missing last flag, closed by the next first beat
    cut = [(address(0x0006, 0x006, 8 * i), data()) for i in range(10)]
    beats += vector_beats(cut, ADD, last_marker=False, noise=generator)

    # full vector, every element its own page
    scattered = [(address(0x0200 + (i >> 4), (i & 0xF) << 6, 8 * i), data()) for i in range(256)]
    generator.shuffle(scattered)
    beats += vector_beats(scattered, PUT, noise=generator)

    # odd count, upper element of the last beat invalid
    odd = [(address(0x0007, 0x007, 8 * generator.randrange(8)), data()) for _ in range(7)]
    beats += vector_beats(odd, PUT, noise=generator)
    return beats


def write_hex(path, width_bits, entries, note):
    digits = (width_bits + 3) // 4
    lines = [f"// Generated by model/sortpack_model.py {note}; do not edit.", f"{len(entries):0{digits}x}"]
    lines += [f"{entry:0{digits}x}" for entry in entries]
    path.write_text("\n".join(lines) + "\n")


def write_cases(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    beats = directed_stream()
    words, ingress = stream_words(beats)
    write_hex(folder / "directed_beats.hex", 260, [(user << 257) | (last << 256) | data for user, last, data in beats], "cases")
    write_hex(folder / "directed_words.hex", 258, [(user << 257) | (last << 256) | data for user, last, data in words], "cases")
    counts = [len(ingress.vectors), sum(1 for user, _, _ in words if user), sum(len(elements) for elements, _ in ingress.vectors),
              ingress.overlong, ingress.truncated]
    write_hex(folder / "directed_counts.hex", 32, counts, "cases")
    return beats, words, ingress


# SELF-CHECK

def self_check():
    # put keeps the highest index, add sums
    elements = [(address(1, 2, 8), 5), (address(1, 2, 0), 7), (address(1, 2, 8), 9)]
    assert merge_entries(elements, PUT) == [(address(1, 2, 0), 7), (address(1, 2, 8), 9)]
    assert merge_entries(elements, ADD) == [(address(1, 2, 0), 7), (address(1, 2, 8), 14)]
    assert merge_entries([(address(1, 1, 0), MASK64), (address(1, 1, 0), 2)], ADD) == [(address(1, 1, 0), 1)]

    # packet split at max_entries
    run = [(address(9, 9, 8 * i), i) for i in range(50)]
    assert [len(p) for p in split_packets(run, 0)] == [45, 5]
    assert [len(p) for p in split_packets(run, 7)] == [7] * 7 + [1]
    assert [len(p) for p in split_packets(run, 63)] == [45, 5]

    # word layout
    words = vector_words([(address(0xABCD, 0x3FF, 0x1FFFFF), MASK64)], ADD, 45, 0x5A, 0x11)
    assert words[0] == (1, 0, 0xABCD | (0x3FF << 16) | (1 << 27) | (1 << 28) | (1 << 32) | (0x5A << 48) | (0x11 << 64))
    assert words[1] == (0, 1, (0x1FFFFF << 64) | MASK64)
    assert len(vector_words([(address(0, i, 0), 0) for i in range(256)], PUT)) == 512

    # host rules
    beats = vector_beats([(address(1, 1, 8 * i), i) for i in range(300)], PUT)
    words, ingress = stream_words(beats)
    assert ingress.overlong == 1 and len(ingress.vectors) == 1 and len(ingress.vectors[0][0]) == 256
    beats = vector_beats([(address(1, 1, 0), 1)] * 4, PUT, last_marker=False) + vector_beats([(address(1, 1, 0), 2)], PUT)
    words, ingress = stream_words(beats)
    assert ingress.truncated == 1 and [len(v[0]) for v in ingress.vectors] == [4, 1]
    print("model self-check passed")


def main(argv):
    parser = argparse.ArgumentParser(description="sortpack reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="write the directed cases")
    cases.add_argument("folder", nargs="?", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    commands.add_parser("check", help="run the model's own checks")
    show = commands.add_parser("show", help="print the words of the directed stream")
    show.add_argument("--limit", type=int, default=40)
    arguments = parser.parse_args(argv)

    if arguments.command == "check":
        self_check()
    elif arguments.command == "cases":
        beats, words, ingress = write_cases(arguments.folder)
        print(f"{len(beats)} beats, {len(ingress.vectors)} vectors, {len(words)} words written to {arguments.folder}")
    else:
        words, _ = stream_words(directed_stream())
        for user, last, data in words[:arguments.limit]:
            print(f"{user} {last} {data:064x}")


if __name__ == "__main__":
    main(sys.argv[1:])
