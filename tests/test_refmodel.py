# Reference model unit tests

import random
import subprocess
import sys
import tempfile
import unittest
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import wseg_ref as ref  # noqa: E402

REFCHECK = ROOT / "scripts" / "refcheck.py"
CASE_FILE = ROOT / "tests" / "cases" / "shared.case"


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def context_word(mulpdu, port=0, enable=1):
    return mulpdu << 16 | port << 1 | enable


def enabled_model(qp=0, mulpdu=1448, port=0):
    model = ref.Wseg()
    model.ring_write(0x1000 + 4 * qp, context_word(mulpdu, port))
    return model


def segments_of(message):
    return [ref.decode_descriptor(word) for word in message.descriptors]


class PadAndHeader(unittest.TestCase):
    def test_header_lengths(self):
        self.assertEqual(ref.header_length(True), 14)
        self.assertEqual(ref.header_length(False), 18)

    def test_pad_values(self):
        for ulpdu, pad in [(14, 0), (15, 3), (16, 2), (17, 1), (18, 0), (64, 2),
                           (1448, 2), (1254, 0), (9216, 2), (9215, 3)]:
            with self.subTest(ulpdu=ulpdu):
                self.assertEqual(ref.mpa_pad(ulpdu), pad)
                self.assertEqual((2 + ulpdu + pad) % 4, 0)


class Capacity(unittest.TestCase):
    def test_stop_figures_of_the_interface(self):
        self.assertEqual(ref.held_at_stop("work", 2), 258)
        self.assertEqual(ref.held_at_stop("work", 5), 257)
        self.assertEqual(ref.held_at_stop("read", 1), 139)
        self.assertEqual(ref.held_at_stop("read", 1, lanes=4), 135)

    def test_no_figure_for_other_shapes(self):
        with self.assertRaises(ValueError):
            ref.held_at_stop("read", 2)


class Segmentation(unittest.TestCase):
    def test_send_4k_at_mulpdu_1448(self):
        model = enabled_model()
        message = model.work_request(0, 0, 0x77, 0, 0, 1, [(0x10000, 4096)])
        segments = segments_of(message)
        self.assertEqual([s["payload_length"] for s in segments], [1430, 1430, 1236])
        self.assertEqual([s["mpa_length"] for s in segments], [1448, 1448, 1254])
        self.assertEqual([s["pad"] for s in segments], [2, 2, 0])
        self.assertEqual([s["message_offset"] for s in segments], [0, 1430, 2860])
        self.assertEqual([s["last"] for s in segments], [0, 0, 1])
        self.assertEqual([s["gather0_address"] for s in segments],
                         [0x10000, 0x10000 + 1430, 0x10000 + 2860])
        self.assertEqual({s["rdmap_opcode"] for s in segments}, {3})
        self.assertEqual({s["queue_number"] for s in segments}, {0})

    def test_rdma_write_4k_at_mulpdu_1448(self):
        model = enabled_model()
        message = model.work_request(2, 0, 0x78, 0xabc, 0x1000, 1, [(0x20000, 4096)])
        segments = segments_of(message)
        self.assertEqual([s["payload_length"] for s in segments], [1434, 1434, 1228])
        self.assertEqual([s["mpa_length"] for s in segments], [1448, 1448, 1242])
        self.assertEqual([s["pad"] for s in segments], [2, 2, 0])
        self.assertEqual([s["tagged_offset"] for s in segments], [0x1000, 0x159a, 0x1b34])
        self.assertEqual({s["stag"] for s in segments}, {0xabc})
        self.assertEqual({(s["tagged"], s["rdmap_opcode"]) for s in segments}, {(1, 0)})

    def test_window_shorter_than_payload(self):
        entries = [(0x100 * k, 5) for k in range(8)]
        segments = ref.cut(entries, 1430)
        self.assertEqual([s.payload for s in segments], [20, 20])
        self.assertEqual(segments[0].gathers, entries[:4])
        self.assertEqual(segments[1].gathers, entries[4:])
        self.assertEqual([s.last for s in segments], [False, True])

    def test_entries_straddling_segments(self):
        segments = ref.cut([(0x1000, 10), (0x2000, 20), (0x3000, 30)], 46)
        self.assertEqual(segments[0].gathers, [(0x1000, 10), (0x2000, 20), (0x3000, 16)])
        self.assertEqual(segments[1].gathers, [(0x3010, 14)])
        self.assertEqual([s.offset for s in segments], [0, 46])

    def test_partly_sent_first_entry(self):
        entries = [(0x4000, 100), (0x5000, 1), (0x6000, 1), (0x7000, 1), (0x8000, 1)]
        segments = ref.cut(entries, 46)
        self.assertEqual([s.payload for s in segments], [46, 46, 11, 1])
        self.assertEqual(segments[2].gathers,
                         [(0x405c, 8), (0x5000, 1), (0x6000, 1), (0x7000, 1)])
        self.assertEqual(segments[3].gathers, [(0x8000, 1)])

    def test_zero_length_send(self):
        model = enabled_model()
        message = model.work_request(0, 0, 1, 0xdead, 0xbeef, 0, [])
        self.assertEqual(len(message.descriptors), 1)
        segment = segments_of(message)[0]
        self.assertEqual((segment["payload_length"], segment["gather_count"], segment["last"]),
                         (0, 0, 1))
        self.assertEqual((segment["mpa_length"], segment["pad"]), (18, 0))
        self.assertEqual(segment["queue_number"], 0)

    def test_read_response_lengths(self):
        model = enabled_model(mulpdu=64)
        payload_max = 50
        for length, payloads in [(0, [0]), (1, [1]), (payload_max, [50]),
                                 (payload_max + 1, [50, 1]), (120, [50, 50, 20])]:
            with self.subTest(length=length):
                message = model.read_response(0, 9, 0x55, 0, 0x9000, length)
                segments = segments_of(message)
                self.assertEqual([s["payload_length"] for s in segments], payloads)
                self.assertEqual([s["last"] for s in segments], [0] * (len(payloads) - 1) + [1])
                self.assertTrue(all(s["gather_count"] == (1 if s["payload_length"] else 0)
                                    for s in segments))
                self.assertEqual({s["rdmap_opcode"] for s in segments}, {2})

    def test_tagged_offset_wraps(self):
        model = enabled_model(mulpdu=64)
        message = model.work_request(2, 0, 1, 1, 0xffffffffffffffe0, 1, [(0, 120)])
        self.assertEqual([s["tagged_offset"] for s in segments_of(message)],
                         [0xffffffffffffffe0, 0x12, 0x44])

    def test_descriptor_bit_positions(self):
        model = enabled_model(qp=3)
        model.ring_write(0x100d, 7)
        word = model.work_request(0, 3, 0x1234, 0, 0, 0, []).descriptors[0]
        self.assertEqual(word, 0x1234 << 160 | 7 << 96 | 0x12 << 32 | 0x8c03)

        model = enabled_model(qp=0x3ff, mulpdu=9216, port=1)
        entries = [(0x1111, 1), (0x2222, 2), (0x3333, 3), (0x4444, 4)]
        word = model.work_request(2, 0x3ff, 5, 6, 7, 4, entries).descriptors[0]
        self.assertEqual(field(word, 0, 10), 0x3ff)
        self.assertEqual(field(word, 14, 2), 3)
        self.assertEqual(field(word, 16, 3), 4)
        self.assertEqual(field(word, 19, 2), 2)
        self.assertEqual(field(word, 48, 16), 10)
        self.assertEqual(field(word, 432, 64), 0x4444)
        self.assertEqual(field(word, 496, 16), 4)

    def test_completion_bit_positions(self):
        model = ref.Wseg()
        message = model.read_response(0x3ff, 0xabcd, 0, 0, 0, 0)
        self.assertEqual(message.completion, 0xabcd | 0x3ff << 32 | 4 << 42 | 5 << 46)


class MessageSequenceNumbers(unittest.TestCase):
    def test_sends_only_take_msn(self):
        model = enabled_model()
        first = model.work_request(0, 0, 1, 0, 0, 0, [])
        model.work_request(2, 0, 2, 0, 0, 0, [])
        model.read_response(0, 3, 0, 0, 0, 0)
        model.work_request(3, 0, 4, 0, 0, 0, [])
        model.work_request(0, 0, 5, 0, 0, 1, [(0, 0)])
        second = model.work_request(1, 0, 6, 0, 0, 0, [])
        self.assertEqual([segments_of(first)[0]["msn"], segments_of(second)[0]["msn"]], [0, 1])
        self.assertEqual(model.ring_read(0x1001).data, 2)

    def test_ring_write_and_wrap(self):
        model = enabled_model()
        model.ring_write(0x1001, 0xffffffff)
        msns = [segments_of(model.work_request(0, 0, k, 0, 0, 0, []))[0]["msn"] for k in range(2)]
        self.assertEqual(msns, [0xffffffff, 0])
        self.assertEqual(model.ring_read(0x1001).data, 1)


class Errors(unittest.TestCase):
    def status(self, model, opcode, sge_count, lengths, qp=0, last_mismatch=False):
        entries = [(0x1000, length) for length in lengths]
        return model.work_request(opcode, qp, 1, 0, 0, sge_count, entries,
                                  last_mismatch=last_mismatch).status

    def test_codes_and_priority(self):
        model = enabled_model()
        self.assertEqual(self.status(model, 0, 1, [8]), 0)
        self.assertEqual(self.status(model, 3, 9, []), 1)
        self.assertEqual(self.status(model, 3, 2, [0, 1], last_mismatch=True), 2)
        self.assertEqual(self.status(model, 3, 2, [0, 1]), 3)
        self.assertEqual(self.status(model, 0, 6, [1, 1, 1, 1, 1, 0]), 4)
        self.assertEqual(self.status(model, 0, 1, [0], qp=1), 4)
        self.assertEqual(self.status(model, 0, 1, [8], qp=1), 5)
        self.assertEqual(self.status(model, 0xf, 0xc, [], qp=1), 1)
        self.assertEqual(model.read_response(1, 1, 0, 0, 0, 4).status, 5)

    def test_refused_messages_leave_no_descriptor(self):
        model = enabled_model()
        message = model.work_request(0, 0, 0x42, 0, 0, 9, [])
        self.assertEqual(message.descriptors, [])
        self.assertEqual(message.completion, 0x42 | 0 << 42 | 1 << 46)


class RegisterRing(unittest.TestCase):
    def test_node_registers(self):
        model = ref.Wseg()
        response = model.ring_read(0x0000)
        self.assertEqual((response.command, response.data), (0x80000000, 0x57534547))
        self.assertEqual(model.ring_read(0x0001).data, 0x801)
        self.assertEqual(ref.Wseg(lanes=10).ring_read(0x0001).data, 0xa01)

    def test_refusals(self):
        model = ref.Wseg()
        for address, data in [(0x0000, 1), (0x0001, 1), (0x0002, 1), (0x0fff, 1), (0x2000, 1),
                              (0xffff, 1), (0x1000, context_word(63)),
                              (0x1000, context_word(9217)), (0x1000, context_word(0))]:
            with self.subTest(address=address, data=data):
                response = model.ring_write(address, data)
                self.assertEqual((response.command, response.data),
                                 (0xd0000000 | address, 0))
        self.assertEqual(model.ring_read(0x2000).command, 0x90002000)
        self.assertEqual(model.ring_read(0x1000).data, 0)

    def test_context_words_stored_as_written(self):
        model = ref.Wseg()
        for address, data in [(0x1000, 0x0000fffc), (0x1002, 0xa5a5a5a5), (0x1ffb, 0x5a5a5a5a),
                              (0x1ffc, context_word(64)), (0x1ff8, context_word(9216, port=1))]:
            response = model.ring_write(address, data)
            self.assertEqual((response.command, response.data), (0xc0000000 | address, data))
            self.assertEqual(model.ring_read(address).data, data)
        self.assertEqual((model.port(0x3fe), model.mulpdu(0x3fe)), (1, 9216))


class CaseFiles(unittest.TestCase):
    def write_case(self, text):
        handle = tempfile.NamedTemporaryFile("w", suffix=".case", delete=False)
        handle.write(text)
        handle.close()
        self.addCleanup(Path(handle.name).unlink)
        return handle.name

    def test_count_above_eight_still_lists_eight_entries(self):
        entries = "".join(f"sge {k:x} 1\n" for k in range(8))
        path = self.write_case(f"ring_write 1000 05a80001\nwr 0 0 1 0 0 9\n{entries}idle 3\n")
        model = ref.run_case(path)
        self.assertEqual([m.status for m in model.messages], [1])

    def test_malformed_cases_are_rejected(self):
        for text in ["wr 0 0 1 0 0 2\nsge 0 1\n", "wr 0 400 1 0 0 0\n", "sge 0 1\n",
                     "ring_write 10000 0\n", "rr 0 0 0 0 0\n", "idle 1f\n", "launch 1\n"]:
            with self.subTest(text=text):
                with self.assertRaises(ref.CaseError):
                    ref.run_case(self.write_case(text))


class Comparison(unittest.TestCase):
    """The comparison passes a legal reordering of the model's lines and fails altered logs."""

    @classmethod
    def setUpClass(cls):
        cls.lines = list(ref.expected_lines(CASE_FILE))
        cls.directory = tempfile.TemporaryDirectory()

    @classmethod
    def tearDownClass(cls):
        cls.directory.cleanup()

    def refcheck(self, lines, name):
        path = Path(self.directory.name) / f"{name}.log"
        path.write_text("".join(line + "\n" for line in lines))
        result = subprocess.run([sys.executable, str(REFCHECK), str(CASE_FILE), str(path)],
                                capture_output=True, text=True)
        return result.returncode, result.stdout

    def interleaved(self, seed):
        """Shuffle the model's lines between QPs, keeping each QP's own order."""
        streams = defaultdict(list)
        for line in self.lines:
            words = line.split()
            if words[0] == "RING":
                streams["ring"].append(line)
            elif words[0] == "DESC":
                streams[int(words[2], 16) & 0x3ff].append(line)
            else:
                streams[int(words[1], 16) >> 32 & 0x3ff].append(line)
        generator = random.Random(seed)
        result = ["starting case run"]
        while streams:
            key = generator.choice(sorted(streams, key=str))
            result.append(streams[key].pop(0))
            if not streams[key]:
                del streams[key]
        return result + ["case run finished"]

    def altered(self, kind, change):
        lines = list(self.lines)
        index = next(i for i, line in enumerate(lines) if kind(line))
        lines[index] = change(lines[index])
        return lines

    def assertFails(self, lines, name, text):
        code, output = self.refcheck(lines, name)
        self.assertNotEqual(code, 0, output)
        self.assertIn(text, output)
        self.assertRegex(output.splitlines()[-1], r"^\d+ passed, [1-9]\d* failed$")

    def test_model_order_passes(self):
        code, output = self.refcheck(self.lines, "model")
        self.assertEqual(code, 0, output)
        self.assertRegex(output.splitlines()[-1], r"^\d+ passed, 0 failed$")

    def test_interleaved_qps_pass(self):
        for seed in range(3):
            code, output = self.refcheck(self.interleaved(seed), f"interleaved{seed}")
            self.assertEqual(code, 0, output)

    def test_wrong_pad_fails(self):
        def flip_pad(line):
            word = int(line.split()[2], 16) ^ 1 << 19
            return f"DESC {line.split()[1]} {word:0128x}"
        lines = self.altered(lambda line: line.startswith("DESC") and " " in line, flip_pad)
        self.assertFails(lines, "pad", "pad: expected")

    def test_wrong_msn_fails(self):
        def bump_msn(line):
            word = int(line.split()[2], 16) + (1 << 96)
            return f"DESC {line.split()[1]} {word:0128x}"
        lines = self.altered(lambda line: line.startswith("DESC") and
                             int(line.split()[2], 16) >> 14 & 1 == 0, bump_msn)
        self.assertFails(lines, "msn", "Ordering, MSN of a send")

    def test_descriptor_on_wrong_port_fails(self):
        lines = self.altered(lambda line: line.startswith("DESC 0"),
                             lambda line: "DESC 1" + line[6:])
        self.assertFails(lines, "port", "FAIL descriptors of qp 0 on port")

    def test_completion_before_last_descriptor_fails(self):
        lines = list(self.lines)
        index = next(i for i, line in enumerate(lines)
                     if line.startswith("CPL") and lines[i - 1].startswith("DESC"))
        lines[index - 1], lines[index] = lines[index], lines[index - 1]
        self.assertFails(lines, "early", "precedes its last descriptor")

    def test_swapped_completions_of_one_qp_fail(self):
        lines = list(self.lines)
        completions = [i for i, line in enumerate(lines) if line.startswith("CPL")
                       and int(line.split()[1], 16) >> 32 & 0x3ff == 0
                       and int(line.split()[1], 16) >> 46 & 0xf == 0]
        first, second = completions[2], completions[3]
        lines[first], lines[second] = lines[second], lines[first]
        self.assertFails(lines, "swap", "completions in acceptance order")

    def test_wrong_error_status_fails(self):
        lines = self.altered(lambda line: line.startswith("CPL")
                             and int(line.split()[1], 16) >> 46 & 0xf == 3,
                             lambda line: f"CPL {int(line.split()[1], 16) ^ 7 << 46:016x}")
        self.assertFails(lines, "status", "unexpected 1 x")

    def test_missing_ring_response_fails(self):
        lines = list(self.lines)
        lines.remove(next(line for line in lines if line.startswith("RING")))
        self.assertFails(lines, "ring", "FAIL ring responses in order")

    def test_unknown_value_fails(self):
        lines = self.altered(lambda line: line.startswith("CPL"), lambda line: line[:-1] + "x")
        self.assertFails(lines, "unknown", "unparsed")

    def test_bench_error_fails(self):
        self.assertFails(self.lines + ["%Error: wseg_tb.sv:10: watchdog"], "error",
                         "testbench reports")

    def test_empty_log_fails(self):
        self.assertFails([], "empty", "no DESC, CPL or RING line")


if __name__ == "__main__":
    unittest.main(verbosity=2)
