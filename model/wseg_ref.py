#!/usr/bin/env python3
# Wainwright-SEG reference model

import argparse
import sys
from dataclasses import dataclass, field

ID_VALUE = 0x57534547
QP_COUNT = 1024
CONTEXT_BASE = 0x1000
MULPDU_MIN = 64
MULPDU_MAX = 9216
HEADER_TAGGED = 14
HEADER_UNTAGGED = 18
MAX_SGES = 8
WINDOW = 4
WQE_SLOTS = 256
READ_SLOTS = 128

# Accepted messages that wait in the intake without a slot once both readies
# stay low, by kind and beats a message (three stands for three or more)
WITHOUT_SLOT = {("read", 1): 4, ("work", 1): 3, ("work", 2): 2, ("work", 3): 1}

OPCODE_SEND = 0
OPCODE_SEND_SE = 1
OPCODE_RDMA_WRITE = 2
OPCODE_READ_RESPONSE = 4

RDMAP_OPCODE = {OPCODE_SEND: 3, OPCODE_SEND_SE: 5, OPCODE_RDMA_WRITE: 0, OPCODE_READ_RESPONSE: 2}

STATUS_OK = 0
BAD_SGE_COUNT = 1
LAST_MISMATCH = 2
BAD_OPCODE = 3
BAD_SGE_LENGTH = 4
QP_DISABLED = 5
STATUS_NAMES = {
    STATUS_OK: "SUCCESS",
    BAD_SGE_COUNT: "BAD_SGE_COUNT",
    LAST_MISMATCH: "LAST_MISMATCH",
    BAD_OPCODE: "BAD_OPCODE",
    BAD_SGE_LENGTH: "BAD_SGE_LENGTH",
    QP_DISABLED: "QP_DISABLED",
}

RING_DONE = 0
RING_REFUSED = 1

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# Field layouts as (name, low bit, width)
DESCRIPTOR_FIELDS = [
    ("qp", 0, 10),
    ("rdmap_opcode", 10, 4),
    ("tagged", 14, 1),
    ("last", 15, 1),
    ("gather_count", 16, 3),
    ("pad", 19, 2),
    ("reserved", 21, 11),
    ("mpa_length", 32, 16),
    ("payload_length", 48, 16),
    ("stag", 64, 32),
    ("tagged_offset", 96, 64),
    ("wr_id", 160, 32),
]
for _k in range(WINDOW):
    DESCRIPTOR_FIELDS.append((f"gather{_k}_address", 192 + 80 * _k, 64))
    DESCRIPTOR_FIELDS.append((f"gather{_k}_length", 256 + 80 * _k, 16))

COMPLETION_FIELDS = [
    ("wr_id", 0, 32),
    ("qp", 32, 10),
    ("opcode", 42, 4),
    ("status", 46, 4),
    ("reserved", 50, 14),
]

RING_COMMAND_FIELDS = [
    ("address", 0, 16),
    ("reserved", 16, 6),
    ("hops", 22, 6),
    ("status", 28, 2),
    ("write", 30, 1),
    ("response", 31, 1),
]


def pack(layout, values):
    word = 0
    for name, low, width in layout:
        value = values.get(name, 0)
        if value < 0 or value >> width:
            raise ValueError(f"{name} = {value:#x} does not fit in {width} bits")
        word |= value << low
    return word


def unpack(layout, word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in layout}


def decode_descriptor(word):
    fields = unpack(DESCRIPTOR_FIELDS, word)

    # Split the offset word of an untagged segment into MSN and MO
    if not fields["tagged"]:
        offset = fields.pop("tagged_offset")
        fields["queue_number"] = fields.pop("stag")
        fields["msn"] = offset & MASK32
        fields["message_offset"] = offset >> 32
    return fields


def header_length(tagged):
    return HEADER_TAGGED if tagged else HEADER_UNTAGGED


def mpa_pad(ulpdu_length):
    return (4 - (2 + ulpdu_length) % 4) % 4


@dataclass
class Segment:
    offset: int
    payload: int
    gathers: list
    last: bool


def cut(entries, payload_max):
    """Cut a list of (address, length) entries into segments by the window rule."""
    if payload_max < 1:
        raise ValueError("payload limit below one byte")
    if not entries:
        return [Segment(0, 0, [], True)]

    segments = []
    index = 0
    used = 0
    sent = 0
    while index < len(entries):
        window = entries[index:index + WINDOW]
        room = sum(length for _, length in window) - used
        payload = min(payload_max, room)

        # Take the payload from the window in entry order
        gathers = []
        left = payload
        while left:
            address, length = entries[index]
            take = min(left, length - used)
            gathers.append(((address + used) & MASK64, take))
            left -= take
            used += take
            if used == length:
                index += 1
                used = 0

        segments.append(Segment(sent, payload, gathers, index == len(entries)))
        sent += payload
    return segments


@dataclass
class Message:
    kind: str
    qp: int
    opcode: int
    wr_id: int
    status: int
    port: int = None
    msn: int = None
    descriptors: list = field(default_factory=list)
    completion: int = 0
    origin: str = ""

    @property
    def accepted(self):
        return self.status == STATUS_OK


@dataclass
class RingResponse:
    command: int
    data: int
    origin: str = ""


class Wseg:
    def __init__(self, lanes=8):
        if not 3 <= lanes <= 10:
            raise ValueError(f"LANES {lanes} outside 3 to 10")
        self.lanes = lanes
        self.contexts = [[0, 0, 0, 0] for _ in range(QP_COUNT)]
        self.messages = []
        self.ring = []

    # Context fields
    def enabled(self, qp):
        return bool(self.contexts[qp][0] & 1)

    def port(self, qp):
        return (self.contexts[qp][0] >> 1) & 1

    def mulpdu(self, qp):
        return self.contexts[qp][0] >> 16

    def next_msn(self, qp):
        return self.contexts[qp][1]

    # Register ring
    def ring_access(self, address, write, data=0, origin=""):
        if address >> 16 or data >> 32:
            raise ValueError("ring address or data out of range")
        status = RING_DONE
        value = 0
        if address == 0x0000 and not write:
            value = ID_VALUE
        elif address == 0x0001 and not write:
            value = 1 | self.lanes << 8
        elif CONTEXT_BASE <= address < CONTEXT_BASE + 4 * QP_COUNT:
            qp, word = divmod(address - CONTEXT_BASE, 4)
            if not write:
                value = self.contexts[qp][word]
            elif word == 0 and data & 1 and not MULPDU_MIN <= data >> 16 <= MULPDU_MAX:
                status = RING_REFUSED
            else:
                self.contexts[qp][word] = data
                value = data
        else:
            status = RING_REFUSED

        command = pack(RING_COMMAND_FIELDS, {
            "address": address, "status": status, "write": int(write), "response": 1})
        response = RingResponse(command, value, origin)
        self.ring.append(response)
        return response

    def ring_write(self, address, data, origin=""):
        return self.ring_access(address, True, data, origin)

    def ring_read(self, address, origin=""):
        return self.ring_access(address, False, 0, origin)

    # Message intake
    def work_request(self, opcode, qp, wr_id, stag, tagged_offset, sge_count, entries,
                     last_mismatch=False, origin=""):
        errors = []
        if sge_count > MAX_SGES:
            errors.append(BAD_SGE_COUNT)
        if last_mismatch:
            errors.append(LAST_MISMATCH)
        if opcode > OPCODE_RDMA_WRITE:
            errors.append(BAD_OPCODE)
        if any(length == 0 for _, length in entries[:min(sge_count, MAX_SGES)]):
            errors.append(BAD_SGE_LENGTH)
        if not self.enabled(qp):
            errors.append(QP_DISABLED)
        status = min(errors, default=STATUS_OK)

        message = Message("wr", qp, opcode, wr_id, status, origin=origin)
        if message.accepted:
            tagged = opcode == OPCODE_RDMA_WRITE
            if not tagged:
                message.msn = self.next_msn(qp)
                self.contexts[qp][1] = (message.msn + 1) & MASK32
            self._segment(message, tagged, stag, tagged_offset, entries[:sge_count])
        self._complete(message)
        return message

    def read_response(self, qp, tag, stag, tagged_offset, address, length, origin=""):
        status = STATUS_OK if self.enabled(qp) else QP_DISABLED
        message = Message("rr", qp, OPCODE_READ_RESPONSE, tag, status, origin=origin)
        if message.accepted:
            entries = [(address, length)] if length else []
            self._segment(message, True, stag, tagged_offset, entries)
        self._complete(message)
        return message

    def _segment(self, message, tagged, stag, tagged_offset, entries):
        qp = message.qp
        message.port = self.port(qp)
        header = header_length(tagged)
        for segment in cut(entries, self.mulpdu(qp) - header):
            ulpdu = header + segment.payload
            values = {
                "qp": qp,
                "rdmap_opcode": RDMAP_OPCODE[message.opcode],
                "tagged": int(tagged),
                "last": int(segment.last),
                "gather_count": len(segment.gathers),
                "pad": mpa_pad(ulpdu),
                "mpa_length": ulpdu,
                "payload_length": segment.payload,
                "wr_id": message.wr_id,
            }
            if tagged:
                values["stag"] = stag
                values["tagged_offset"] = (tagged_offset + segment.offset) & MASK64
            else:
                values["tagged_offset"] = message.msn | segment.offset << 32
            for k, (address, length) in enumerate(segment.gathers):
                values[f"gather{k}_address"] = address
                values[f"gather{k}_length"] = length
            message.descriptors.append(pack(DESCRIPTOR_FIELDS, values))

    def _complete(self, message):
        message.completion = pack(COMPLETION_FIELDS, {
            "wr_id": message.wr_id, "qp": message.qp,
            "opcode": message.opcode, "status": message.status})
        self.messages.append(message)


# Case files
class CaseError(Exception):
    pass


COMMAND_ARGUMENTS = {
    "ring_write": [("address", 16), ("data", 32)],
    "ring_read": [("address", 16)],
    "wr": [("opcode", 4), ("qp", 10), ("wr_id", 32), ("stag", 32),
           ("tagged_offset", 64), ("sge_count", 4)],
    "sge": [("address", 64), ("length", 24)],
    "rr": [("qp", 10), ("tag", 32), ("stag", 32), ("tagged_offset", 64),
           ("source_address", 64), ("length", 32)],
    "idle": [("cycles", None)],
}


def parse_command(text, where):
    words = text.split()
    name = words[0]
    if name not in COMMAND_ARGUMENTS:
        raise CaseError(f"{where}: unknown command '{name}'")
    layout = COMMAND_ARGUMENTS[name]
    if len(words) - 1 != len(layout):
        raise CaseError(f"{where}: '{name}' takes {len(layout)} arguments, got {len(words) - 1}")

    values = {}
    for (argument, width), word in zip(layout, words[1:]):
        try:
            value = int(word, 10 if width is None else 16)
        except ValueError:
            raise CaseError(f"{where}: bad number '{word}' for {argument}") from None
        if value < 0 or (width is not None and value >> width):
            raise CaseError(f"{where}: {argument} {word} does not fit in {width} bits")
        values[argument] = value
    return name, values


def read_case(path):
    """Return the commands of a case file as (name, values, origin), SGEs folded into their wr."""
    with open(path) as handle:
        lines = [(number, line.split("#", 1)[0].strip())
                 for number, line in enumerate(handle, 1)]
    lines = [(number, text) for number, text in lines if text]

    commands = []
    position = 0
    while position < len(lines):
        number, text = lines[position]
        where = f"{path}:{number}"
        name, values = parse_command(text, where)
        position += 1
        if name == "sge":
            raise CaseError(f"{where}: sge outside a work request")
        if name == "wr":
            count = min(values["sge_count"], MAX_SGES)
            entries = []
            for _ in range(count):
                if position >= len(lines):
                    raise CaseError(f"{where}: work request ends before its {count} SGEs")
                sge_number, sge_text = lines[position]
                sge_name, sge_values = parse_command(sge_text, f"{path}:{sge_number}")
                if sge_name != "sge":
                    raise CaseError(f"{path}:{sge_number}: expected sge, got {sge_name}")
                entries.append((sge_values["address"], sge_values["length"]))
                position += 1
            values["entries"] = entries
        commands.append((name, values, where))
    return commands


def apply(model, name, values, origin):
    """Apply one case command and return its ring response or message (None for idle)."""
    if name in ("ring_write", "ring_read"):
        return model.ring_access(values["address"], name == "ring_write",
                                 values.get("data", 0), origin)
    if name == "wr":
        return model.work_request(values["opcode"], values["qp"], values["wr_id"],
                                  values["stag"], values["tagged_offset"], values["sge_count"],
                                  values["entries"], origin=origin)
    if name == "rr":
        return model.read_response(values["qp"], values["tag"], values["stag"],
                                   values["tagged_offset"], values["source_address"],
                                   values["length"], origin)
    return None


def run_case(path, lanes=8):
    model = Wseg(lanes)
    for command in read_case(path):
        apply(model, *command)
    return model


def held_at_stop(kind, beats, lanes=8):
    """Accepted messages not fully cut when one port's messages fill their store.

    Only messages of the stalled port are offered, each of several segments,
    so none is fully cut. A work request holds its slot in its lane, and a
    read response gives its slot up when its lane reads it, so the port's
    LANES - 1 lanes hold read responses beyond the store.
    """
    if kind == "work":
        return WQE_SLOTS + WITHOUT_SLOT[(kind, min(beats, 3))]
    if kind == "read" and beats == 1:
        return READ_SLOTS + (lanes - 1) + WITHOUT_SLOT[("read", 1)]
    raise ValueError(f"no stop figure for {kind} messages of {beats} beats")


# Printed lines in the testbench format
def descriptor_line(port, word):
    return f"DESC {port} {word:0128x}"


def completion_line(word):
    return f"CPL {word:016x}"


def ring_line(response):
    return f"RING {response.command:08x} {response.data:08x}"


def expected_lines(path, lanes=8):
    """Yield one legal transfer order, with every command finished before the next starts."""
    model = Wseg(lanes)
    for command in read_case(path):
        result = apply(model, *command)
        if isinstance(result, RingResponse):
            yield ring_line(result)
        elif isinstance(result, Message):
            for word in result.descriptors:
                yield descriptor_line(result.port, word)
            yield completion_line(result.completion)


def describe(line):
    """Return a printed line with its fields spelled out."""
    words = line.split()
    if words[0] == "DESC":
        fields = decode_descriptor(int(words[2], 16))
    elif words[0] == "CPL":
        fields = unpack(COMPLETION_FIELDS, int(words[1], 16))
    else:
        fields = unpack(RING_COMMAND_FIELDS, int(words[1], 16))
        fields["data"] = int(words[2], 16)
    text = " ".join(f"{name}={value:x}" for name, value in fields.items()
                    if value or not name.startswith(("gather", "reserved")))
    return f"{' '.join(words[:2]) if words[0] == 'DESC' else words[0]} {text}"


def main():
    parser = argparse.ArgumentParser(description="Print the expected results of a case file.")
    parser.add_argument("case")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--decode", action="store_true", help="spell out the fields of each line")
    arguments = parser.parse_args()
    try:
        for line in expected_lines(arguments.case, arguments.lanes):
            print(describe(line) if arguments.decode else line)
    except (CaseError, OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
