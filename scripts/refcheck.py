#!/usr/bin/env python3
# Testbench log against the reference model

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import wseg_ref as ref  # noqa: E402

RESULT_START = re.compile(r"^\s*(DESC|CPL|RING)\b")
RESULT_FORMS = {
    "DESC": re.compile(r"^\s*DESC ([01]) ([0-9a-fA-F]{128})\s*$"),
    "CPL": re.compile(r"^\s*CPL ([0-9a-fA-F]{16})\s*$"),
    "RING": re.compile(r"^\s*RING ([0-9a-fA-F]{8}) ([0-9a-fA-F]{8})\s*$"),
}
BENCH_FAILURE = re.compile(r"^\s*(%Error|%Fatal)|\b(ERROR|FATAL|FAIL|FAILED)\b")

DESCRIPTOR_RULES = {
    "qp": "Descriptor, qp",
    "rdmap_opcode": "Descriptor, rdmap_opcode",
    "tagged": "Segmentation, header length and tagged flag",
    "last": "Segmentation, last flag on the final segment only",
    "gather_count": "Segmentation, window rule and gather list",
    "pad": "Segmentation, pad = (4 - (2 + ULPDU length) mod 4) mod 4",
    "reserved": "Descriptor, reserved bits are 0",
    "mpa_length": "Segmentation, ULPDU length = H + payload",
    "payload_length": "Segmentation, payload = min(P, bytes left in the window)",
    "stag": "Descriptor, STag of a tagged message",
    "queue_number": "Segmentation, QN of a send is 0",
    "tagged_offset": "Segmentation, tagged offset advances by the payload sent",
    "msn": "Ordering, MSN of a send",
    "message_offset": "Segmentation, MO is the payload sent before the segment",
    "wr_id": "Descriptor, wr_id",
}
COMPLETION_RULES = {
    "wr_id": "Completion, wr_id",
    "qp": "Completion, qp",
    "opcode": "Completion, opcode as received",
    "status": "Errors, status and priority",
    "reserved": "Completion, reserved bits are 0",
}
RING_RULES = {
    "address": "Node behaviour, response keeps the address",
    "reserved": "Command beat, reserved bits",
    "hops": "Node behaviour, response hops 0",
    "status": "Register map, done or refused",
    "write": "Node behaviour, write as requested",
    "response": "Command beat, response flag",
    "data": "Register map and Context, read data",
}


class Log:
    def __init__(self, path):
        self.descriptors = defaultdict(list)
        self.completions = []
        self.ring = []
        self.problems = []

        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                if BENCH_FAILURE.search(line):
                    self.problems.append(f"line {number}: testbench reports '{line.strip()}'")
                    continue
                start = RESULT_START.match(line)
                if not start:
                    continue
                match = RESULT_FORMS[start.group(1)].match(line)
                if not match:
                    self.problems.append(f"line {number}: unparsed '{line.strip()[:80]}'")
                elif start.group(1) == "DESC":
                    word = int(match.group(2), 16)
                    qp = word & (ref.QP_COUNT - 1)
                    self.descriptors[(int(match.group(1)), qp)].append((number, word))
                elif start.group(1) == "CPL":
                    self.completions.append((number, int(match.group(1), 16)))
                else:
                    self.ring.append((number, int(match.group(1), 16), int(match.group(2), 16)))

    @property
    def empty(self):
        return not (self.descriptors or self.completions or self.ring)


def field_differences(expected, got, rules):
    lines = []
    for name in list(expected) + [name for name in got if name not in expected]:
        if expected.get(name) != got.get(name):
            rule = rules.get(name, "Segmentation, window rule and gather list")
            want = expected.get(name)
            seen = got.get(name)
            want = "absent" if want is None else f"{want:#x}"
            seen = "absent" if seen is None else f"{seen:#x}"
            lines.append(f"  {name}: expected {want}, got {seen} ({rule})")
    return lines


def describe_completion(word):
    fields = ref.unpack(ref.COMPLETION_FIELDS, word)
    status = ref.STATUS_NAMES.get(fields["status"], f"status {fields['status']}")
    return (f"{word:016x} (wr_id {fields['wr_id']:#x}, qp {fields['qp']}, "
            f"opcode {fields['opcode']}, {status})")


class Comparison:
    def __init__(self, case, log_path, lanes):
        self.case = case
        self.log_path = log_path
        self.model = ref.run_case(case, lanes)
        self.log = Log(log_path)
        self.passed = 0
        self.failed = 0
        self.last_descriptor_line = {}

    def report(self, name, faults):
        if faults:
            self.failed += 1
            print(f"  FAIL {name}")
            for fault in faults:
                print(f"    {fault}")
        else:
            self.passed += 1
            print(f"  pass {name}")

    def run(self):
        messages = self.model.messages
        accepted = [message for message in messages if message.accepted]
        print(f"refcheck: {self.case} against {self.log_path}")
        print(f"  model: {len(messages)} messages ({len(accepted)} accepted), "
              f"{sum(len(message.descriptors) for message in messages)} descriptors, "
              f"{len(self.model.ring)} ring responses")
        print(f"  log: {sum(map(len, self.log.descriptors.values()))} descriptors, "
              f"{len(self.log.completions)} completions, {len(self.log.ring)} ring responses")

        faults = list(self.log.problems)
        if self.log.empty:
            faults.append("no DESC, CPL or RING line in the log")
        if not messages and not self.model.ring:
            faults.append("the case file has no command with a result")
        self.report("log readable and testbench clean", faults)

        self.check_descriptors()
        self.check_completions()
        self.check_ring()
        return self.failed == 0

    def check_descriptors(self):
        expected = defaultdict(list)
        for message in self.model.messages:
            for index, word in enumerate(message.descriptors):
                expected[(message.port, message.qp)].append((message, index, word))

        for key in sorted(set(expected) | set(self.log.descriptors)):
            port, qp = key
            want = expected.get(key, [])
            got = self.log.descriptors.get(key, [])
            faults = []
            differing = 0
            for position, (expectation, observation) in enumerate(zip(want, got)):
                message, index, word = expectation
                number, seen = observation
                if index == len(message.descriptors) - 1:
                    self.last_descriptor_line[id(message)] = number
                if word == seen:
                    continue
                differing += 1
                if differing == 1:
                    faults.append(f"descriptor {position} (segment {index} of the message at "
                                  f"{message.origin}), log line {number}:")
                    faults += field_differences(ref.decode_descriptor(word),
                                                ref.decode_descriptor(seen), DESCRIPTOR_RULES)
            if differing > 1:
                faults.append(f"{differing} of {min(len(want), len(got))} descriptors differ")
            if len(want) != len(got):
                faults.append(f"expected {len(want)} descriptors, got {len(got)}")
                if len(got) > len(want):
                    number, seen = got[len(want)]
                    faults.append(f"first extra at log line {number}: "
                                  f"{ref.describe(ref.descriptor_line(port, seen))}")
                else:
                    message, index, _ = want[len(got)]
                    faults.append(f"first missing is segment {index} of the message at "
                                  f"{message.origin}")
            self.report(f"descriptors of qp {qp} on port {port} ({len(want)})", faults)

    def check_completions(self):
        # Compare every completion as a multiset
        want = Counter(message.completion for message in self.model.messages)
        got = Counter(word for _, word in self.log.completions)
        faults = []
        for word, count in sorted((want - got).items()):
            faults.append(f"missing {count} x {describe_completion(word)}")
        for word, count in sorted((got - want).items()):
            faults.append(f"unexpected {count} x {describe_completion(word)}")
        self.report(f"completions as a multiset ({sum(want.values())})", faults)

        # Order the completions of accepted messages per QP, free between ports
        expected = defaultdict(lambda: ([], []))
        for message in self.model.messages:
            if message.accepted:
                expected[message.qp][message.port].append(message)
        observed = defaultdict(list)
        for number, word in self.log.completions:
            fields = ref.unpack(ref.COMPLETION_FIELDS, word)
            if fields["status"] == ref.STATUS_OK:
                observed[fields["qp"]].append((number, word))

        for qp in sorted(set(expected) | set(observed)):
            queues = expected[qp]
            faults = self.merge_order(queues, observed[qp])
            count = len(queues[0]) + len(queues[1])
            self.report(f"completion order and timing of qp {qp} ({count})", faults)

    def merge_order(self, queues, observed):
        """Match observed completions to two per-port queues, each kept in acceptance order."""
        first, second = queues

        # Track every reachable (taken from first, taken from second) state
        states = {(0, 0): None}
        history = []
        for number, word in observed:
            following = {}
            for i, j in states:
                if i < len(first) and first[i].completion == word:
                    following.setdefault((i + 1, j), (i, j, first[i]))
                if j < len(second) and second[j].completion == word:
                    following.setdefault((i, j + 1), (i, j, second[j]))
            if not following:
                heads = {queue[index].origin: queue[index] for i, j in states
                         for queue, index in ((first, i), (second, j)) if index < len(queue)}
                wanted = " or ".join(f"{describe_completion(message.completion)} from {origin}"
                                     for origin, message in heads.items())
                return [f"log line {number}: got {describe_completion(word)}, expected "
                        f"{wanted or 'no further completion'} "
                        "(Ordering, completions in acceptance order)"]
            history.append(following)
            states = following

        end = (len(first), len(second))
        if end not in states:
            i, j = max(states, key=sum)
            return [f"{len(first) - i + len(second) - j} completions missing, the first from "
                    f"{(first[i] if i < len(first) else second[j]).origin}"]

        # Walk back to the message matched by each completion
        order = []
        state = end
        for following in reversed(history):
            i, j, message = following[state]
            order.append(message)
            state = (i, j)
        order.reverse()

        # Each completion leaves after the last descriptor of its message
        faults = []
        for (number, word), message in zip(observed, order):
            last = self.last_descriptor_line.get(id(message))
            if last is None:
                faults.append(f"log line {number}: last descriptor of the message at "
                              f"{message.origin} not seen, timing not checked")
            elif number < last:
                faults.append(f"log line {number}: completion of the message at "
                              f"{message.origin} precedes its last descriptor at line {last} "
                              "(Completion, leaves after the last descriptor)")
        return faults

    def check_ring(self):
        want = self.model.ring
        got = self.log.ring
        faults = []
        for position, (response, observation) in enumerate(zip(want, got)):
            number, command, data = observation
            if (response.command, response.data) != (command, data):
                expected = ref.unpack(ref.RING_COMMAND_FIELDS, response.command)
                expected["data"] = response.data
                seen = ref.unpack(ref.RING_COMMAND_FIELDS, command)
                seen["data"] = data
                faults.append(f"response {position} to {response.origin}, log line {number}:")
                faults += field_differences(expected, seen, RING_RULES)
                break
        if not faults and len(want) != len(got):
            faults.append(f"expected {len(want)} ring responses, got {len(got)}")
        self.report(f"ring responses in order ({len(want)})", faults)


def main():
    parser = argparse.ArgumentParser(description="Compare a testbench case log with the model.")
    parser.add_argument("case")
    parser.add_argument("log")
    parser.add_argument("--lanes", type=int, default=8, help="LANES of the simulated block")
    arguments = parser.parse_args()

    try:
        comparison = Comparison(arguments.case, arguments.log, arguments.lanes)
        comparison.run()
    except (ref.CaseError, OSError, ValueError) as error:
        print(f"refcheck: cannot run: {error}")
        print("0 passed, 1 failed")
        return 1

    print(f"{comparison.passed} passed, {comparison.failed} failed")
    return 0 if comparison.failed == 0 and comparison.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
