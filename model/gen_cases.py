#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Writes the testbench stimulus and expected-result tables
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import psw_model as model
from psw_model import (Switch, memory_write, memory_read, io_read, io_write, config_request,
                       message, completion, Tlp, dw0, tlp_kind)

# ----------------------------------------------------------------------------
# Table operations, one record of 16 words each
# ----------------------------------------------------------------------------

OP_END = 0x00
OP_SEND = 0x01
OP_WAIT = 0x02
OP_DELAY = 0x03
OP_REG_WRITE = 0x04
OP_REG_READ = 0x05
OP_PORT_RESET = 0x06
OP_CORE_RESET = 0x07
OP_CLOCK_SELECT = 0x08
OP_TX_READY = 0x09
OP_CREDIT = 0x0A
OP_CREDIT_LIMITS = 0x0B
OP_MAP = 0x0C
OP_MARK = 0x0D
OP_WAIT_TX_OPEN = 0x0E
OP_WAIT_SENT = 0x0F
OP_STARVE = 0x10
OP_CREDITS_IDLE = 0x11
OP_WAIT_TX_COUNT = 0x12
OP_WAIT_UP = 0x13
OP_PORT_RELEASE = 0x14
OP_REG_READ_EITHER = 0x15
OP_STABLE = 0x16
OP_REG_WRITE_ASYNC = 0x17
OP_START = 0x18
OP_REG_READ_RANGE = 0x19
OP_SCAN_CLOCK = 0x1A
OP_CLOCK_REVERSAL = 0x1B

# SEND forms
FORM_GOOD = 0
FORM_EXTRA_DW = 1
FORM_SHORT_DW = 2
FORM_SOP_INSIDE = 3
FORM_NO_EOP = 4
FORM_ONE_BEAT = 5
FORM_OPEN_BEAT = 6
FORM_TWO_BEATS = 7

# TX_READY modes
READY_ALWAYS = 0
READY_RANDOM = 1
READY_LOW = 2

# CREDIT modes
CREDIT_RETURN = 0
CREDIT_HOLD = 1

HOLD_FOREVER = 0xFFFFFFFF

RECORD_WORDS = 16


# ----------------------------------------------------------------------------
# Standard topology
# ----------------------------------------------------------------------------

BUS = {0: (0, 1, 0x1F), 1: (1, 2, 0x07), 2: (1, 0x08, 0x0F), 3: (1, 0x10, 0x1F)}
MEMORY = {1: 0x80000000, 2: 0x81000000, 3: 0x82000000}
PREFETCH = {1: 0x100000000, 2: 0x101000000, 3: 0x102000000}
IO_BASE = {1: 0x1000, 2: 0x2000, 3: 0x3000}
WINDOW = 0x01000000
UPSTREAM_32 = 0x40000000
UPSTREAM_64 = 0x200000000
REQUESTER = {0: 0x0000, 1: 0x0200, 2: 0x0800, 3: 0x1000}


def bus_register(bridge):
    primary, secondary, subordinate = BUS[bridge]
    return (subordinate << 16) | (secondary << 8) | primary


def memory_register(base, size):
    limit = base + size - 1
    return ((limit >> 16) & 0xFFF0) << 16 | ((base >> 16) & 0xFFF0)


def io_register(base, size):
    limit = base + size - 1
    return ((limit >> 8) & 0xF0) << 8 | ((base >> 8) & 0xF0)


def bridge_setup(bridge):
    """Offset and value of every register the standard topology writes."""
    writes = [(0x18, bus_register(bridge))]
    if bridge == 0:
        writes.append((0x20, memory_register(0x80000000, 3 * WINDOW)))
        return writes
    writes += [
        (0x20, memory_register(MEMORY[bridge], WINDOW)),
        (0x24, memory_register(PREFETCH[bridge] & 0xFFFFFFFF, WINDOW)),
        (0x28, PREFETCH[bridge] >> 32),
        (0x2C, (PREFETCH[bridge] + WINDOW - 1) >> 32),
        (0x1C, io_register(IO_BASE[bridge], 0x1000)),
    ]
    return writes


def window_address(source, dest, offset, wide=False):
    """An address that routes from source to dest in the standard topology."""
    if dest == 0:
        return (UPSTREAM_64 if wide else UPSTREAM_32) + offset
    return (PREFETCH[dest] if wide else MEMORY[dest]) + offset


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed=1):
        self.name = name
        self.prologue = []
        self.records = []
        self.switch = Switch()
        self.random = random.Random(seed)
        self.serial = 0
        self.tags = [0, 0, 0, 0]

    def record(self, op, port=0, words=(), prologue=False):
        words = list(words) + [0] * (RECORD_WORDS - 1 - len(words))
        target = self.prologue if prologue else self.records
        target.append([(op << 24) | (port << 20)] + [w & 0xFFFFFFFF for w in words])

    def next_seed(self, port):
        self.serial += 1
        return (port << 28) | (self.serial << 8) | 0x5A

    def next_tag(self, port):
        self.tags[port] = (self.tags[port] + 1) & 0xFF
        return self.tags[port]

    # Traffic
    def send(self, port, tlp, gap=0, optional=False, late=False, form=FORM_GOOD,
             deferred=False, alternative_ur=False, outcome=None, unchecked=False):
        if outcome is None:
            outcome = self.switch.route(port, tlp)
        if form != FORM_GOOD and outcome.kind != model.KIND_MALFORMED:
            self.switch.malformed[port] += 1
            outcome = model.Outcome(model.KIND_MALFORMED)
        completion_words = outcome.completion or []
        compare = outcome.compare
        if outcome.kind == model.KIND_FWD and tlp.fc_type() == model.TYPE_NP:
            completion_words, compare = self.switch.ur_completion(port, tlp)
        flags = (outcome.kind << 28) | (outcome.dest << 24) | (int(outcome.type0) << 23)
        flags |= (int(optional) << 22) | (int(late) << 21) | (form << 16) | ((gap & 0xFF) << 8)
        flags |= (int(alternative_ur) << 7) | (int(deferred) << 6) | (int(unchecked) << 5)
        flags |= len(completion_words)
        header = (tlp.header + [0, 0, 0, 0])[:4]
        words = [flags] + header + [tlp.seed, tlp.digest]
        words += (completion_words + [0, 0, 0, 0])[:4] + (list(compare) + [0, 0, 0, 0])[:4]
        self.record(OP_SEND, port, words)
        return outcome

    def wait(self, ignore_late=False, timeout_ns=200000):
        self.record(OP_WAIT, 0, [int(ignore_late), timeout_ns])

    def delay(self, ns):
        self.record(OP_DELAY, 0, [ns])

    def wait_sent(self, ports, timeout_ns=200000):
        self.record(OP_WAIT_SENT, 0, [ports, timeout_ns])

    def wait_tx_open(self, port, timeout_ns=100000):
        self.record(OP_WAIT_TX_OPEN, port, [timeout_ns])

    def wait_tx_count(self, port, count, timeout_ns=200000):
        self.record(OP_WAIT_TX_COUNT, port, [count, timeout_ns])

    def wait_up(self, mask=0xF, timeout_ns=100000):
        self.record(OP_WAIT_UP, 0, [mask, timeout_ns])
        for port in range(4):
            self.switch.up[port] = bool(mask >> port & 1)

    def stable(self, port):
        self.record(OP_STABLE, port)

    def credits_idle(self, timeout_ns=50000):
        self.record(OP_CREDITS_IDLE, 0, [timeout_ns])

    # Register port
    def reg_write(self, address, data):
        self.switch.register_write(address, data)
        self.record(OP_REG_WRITE, 0, [address, data])

    def reg_write_async(self, address, data):
        self.record(OP_REG_WRITE_ASYNC, 0, [address, data])

    def reg_read(self, address, mask=None, expected=None):
        if expected is None:
            expected = self.switch.register_read(address)
        if mask is None:
            mask = self.switch.compare_mask(address)
        self.record(OP_REG_READ, 0, [address, expected, mask])

    def reg_read_range(self, address, low, high, mask=0xFFFF):
        self.record(OP_REG_READ_RANGE, 0, [address, low, high, mask])

    def reg_read_either(self, address, first, second, mask=0xFFFFFFFF):
        self.record(OP_REG_READ_EITHER, 0, [address, first, second, mask])

    def check_counters(self, ports=range(4)):
        for port in ports:
            self.reg_read(0x220 + 4 * port)
            self.reg_read(0x230 + 4 * port)
            self.reg_read(0x240 + 4 * port)

    def clear_counters(self):
        for port in range(4):
            for base in (0x220, 0x230, 0x240):
                self.reg_write(base + 4 * port, 0)

    # Links and resets
    def tx_ready(self, port, mode, percent=50):
        self.record(OP_TX_READY, port, [mode, percent])

    def credit(self, port, mode, delay_ns=100, classes=0x3F):
        self.record(OP_CREDIT, port, [mode, delay_ns, classes])

    def credit_limits(self, port, limits, initial=False):
        """Buffer of the link partner: six (header, data) pairs in class order."""
        words = [(h << 16) | d for h, d in limits]
        self.record(OP_CREDIT_LIMITS, port, words, prologue=initial)

    def tcvc_map(self, port, value):
        self.reg_write(0x210 + 4 * port, value)
        self.record(OP_MAP, port, [value])
        # The map reaches the port's PCLK side through a handshake crossing,
        # up to about 150 ns after the write at Gen1, so traffic waits for it.
        self.delay(300)

    def port_reset(self, port, ns=0, block=True):
        self.record(OP_PORT_RESET, port, [ns, int(not block)])

    def port_release(self, port):
        self.record(OP_PORT_RELEASE, port)

    def core_reset(self, ns, access_after=True, first=()):
        """first: (port, tlp) pairs presented in the first cycle after the reset."""
        self.switch.reset()
        for port, tlp in first:
            self.send(port, tlp, deferred=True)
        self.record(OP_CORE_RESET, 0, [ns, int(access_after)])

    def clock_select(self, value, bound_ns):
        self.record(OP_CLOCK_SELECT, 0, [value, bound_ns])
        self.switch.clock_ref_active = value

    def clock_reversal(self, start, phases_ps, reversals_ps, settle_ns):
        """Trials that change clk_sel_ref from start and back, over (first, step, count) ranges."""
        self.record(OP_CLOCK_REVERSAL, 0, [start] + list(phases_ps) + list(reversals_ps) + [settle_ns])
        self.switch.clock_ref_active = start

    def scan_clock(self, pclk_held=False):
        self.record(OP_SCAN_CLOCK, 0, [int(pclk_held)])

    def mark(self, end, figure=0):
        self.record(OP_MARK, 0, [int(end), figure])

    def starve(self, port, window, sources):
        self.record(OP_STARVE, port, [window, sources])

    # Topology
    def setup_registers(self):
        for bridge in range(4):
            for offset, value in bridge_setup(bridge):
                self.reg_write(bridge * 0x400 + offset, value)

    def setup_inband(self):
        """Enumeration from the upstream port by configuration requests."""
        for offset, value in bridge_setup(0):
            self.config(True, False, 0, 0, offset >> 2, value)
        self.wait()
        for bridge in (1, 2, 3):
            for offset, value in bridge_setup(bridge):
                self.config(True, True, BUS[0][1], bridge, offset >> 2, value)
        self.wait()

    def config(self, write, type1, bus, device, register, data=0, enables=0xF, port=0,
               function=0, **options):
        tlp = config_request(write, type1, bus, device, function, register, REQUESTER[port],
                             self.next_tag(port), data, enables)
        return self.send(port, tlp, **options)

    # Common TLPs
    def write(self, source, dest, dw=32, wide=False, digest=False, tc=0, offset=None, **options):
        if offset is None:
            offset = (self.serial * 0x80) % (WINDOW - 0x100)
        tlp = memory_write(window_address(source, dest, offset, wide), dw, REQUESTER[source],
                           self.next_tag(source), tc, int(digest), self.next_seed(source),
                           self.next_seed(source) ^ 0xD16E57, force_4dw=wide)
        return self.send(source, tlp, **options)

    def read(self, source, dest, dw=1, wide=False, tc=0, offset=None, **options):
        if offset is None:
            offset = (self.serial * 0x40) % (WINDOW - 0x100)
        self.serial += 1
        tlp = memory_read(window_address(source, dest, offset, wide), dw, REQUESTER[source],
                          self.next_tag(source), tc)
        return self.send(source, tlp, **options)

    def reply(self, source, requester, dw=1, tc=0, **options):
        tlp = completion(REQUESTER[source] | 0x8, requester, self.next_tag(source), dw, 0, tc,
                         seed=self.next_seed(source))
        return self.send(source, tlp, **options)

    def save(self, path, generator):
        start = [(OP_START << 24)] + [0] * (RECORD_WORDS - 1)
        end = [(OP_END << 24)] + [0] * (RECORD_WORDS - 1)
        with open(path, "w") as handle:
            handle.write("// %s: generated by %s from model/psw_model.py, do not edit\n"
                         % (os.path.basename(path), generator))
            handle.write("// one record of %d words per line\n" % RECORD_WORDS)
            for record in self.prologue + [start] + self.records + [end]:
                handle.write(" ".join("%08x" % w for w in record) + "\n")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

PERMUTATION = {0: 1, 1: 0, 2: 3, 3: 2}
M3_GAP = 55
FLOOD = 128
FLOOD_LOSS = 8
WORKLOAD_FORMS = [(False, False), (True, False), (True, True)]


def case_workload():
    case = Case("workload")
    case.setup_registers()
    case.wait_up()
    for count in range(48):
        wide, digest = WORKLOAD_FORMS[count % 3]
        for source in range(4):
            case.write(source, PERMUTATION[source], 32, wide, digest)
    case.delay(2500)
    case.mark(False)
    case.delay(6000)
    case.mark(True, 0)
    case.wait()
    case.credits_idle()
    case.check_counters()
    return case


def case_routing():
    case = Case("routing")
    case.wait_up()
    secondary = BUS[0][1]

    # Upstream bridge by Type 0
    for register in (0x00, 0x02, 0x03, 0x0D, 0x10, 0x40, 0x41, 0x80):
        case.config(False, False, 0, 0, register)
    case.wait()
    case.setup_inband()

    # Downstream bridges by Type 1 on the internal bus
    for bridge in (1, 2, 3):
        for register in (0x00, 0x02, 0x03, 0x06, 0x07, 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x0D,
                         0x10, 0x40, 0x41):
            case.config(False, True, secondary, bridge, register)
    case.config(False, True, secondary, 4, 0x00)
    case.config(False, True, secondary, 1, 0x00, function=1)
    case.config(False, True, secondary, 0, 0x00)
    case.config(True, True, secondary, 5, 0x06, 0x12345678)
    case.config(False, False, 0, 0, 0x06)
    case.config(True, False, 0, 0, 0x01, 0x00000007, enables=0x1)
    case.config(False, False, 0, 0, 0x01)
    case.config(False, False, 0, 0, 0x100)
    case.wait()

    # Configuration requests below the bridges
    case.config(False, True, BUS[1][1], 0, 0x00)
    case.config(True, True, BUS[1][1], 3, 0x04, 0xCAFE0001)
    case.config(False, True, BUS[1][1] + 1, 0, 0x00)
    case.config(False, True, BUS[2][1], 1, 0x00)
    case.config(True, True, BUS[2][1] + 3, 2, 0x05, 0x0BADF00D)
    case.config(False, True, BUS[3][1], 0, 0x02)
    case.config(False, True, BUS[3][2], 7, 0x02)
    case.config(False, True, 0x40, 0, 0x00)
    case.config(False, False, 0, 0, 0x00, port=1)
    case.config(True, True, BUS[3][1], 0, 0x00, 0x1, port=2)
    case.wait()

    # Address routing from the upstream port
    for dest in (1, 2, 3):
        case.write(0, dest, 8)
        case.write(0, dest, 16, wide=True)
        case.read(0, dest, 4)
        case.read(0, dest, 8, wide=True)
        case.send(0, io_read(IO_BASE[dest] + 0x10, 0, case.next_tag(0)))
        case.send(0, io_write(IO_BASE[dest] + 0x20, 0, case.next_tag(0), case.next_seed(0)))
    case.read(0, 0, 1)
    case.read(0, 0, 2, wide=True)
    case.write(0, 0, 4)
    case.send(0, io_read(0x8000, 0, case.next_tag(0)))
    case.wait()

    # Address routing from the downstream ports
    for source in (1, 2, 3):
        for dest in range(4):
            if dest != source:
                case.write(source, dest, 8)
                case.read(source, dest, 2, wide=True)
        case.send(source, memory_write(MEMORY[source] + 0x100, 4, REQUESTER[source], 0, 0, 0,
                                       case.next_seed(source)))
        case.send(source, memory_read(MEMORY[source] + 0x200, 1, REQUESTER[source],
                                      case.next_tag(source)))
    case.send(1, io_read(IO_BASE[3] + 4, REQUESTER[1], case.next_tag(1)))
    case.send(2, io_write(IO_BASE[1] + 8, REQUESTER[2], case.next_tag(2), case.next_seed(2)))
    case.wait()

    # Completions by requester ID
    case.reply(1, 0x0000, 1)
    case.reply(1, 0x0800, 4)
    case.reply(2, 0x1100, 2)
    case.reply(3, 0x0300, 8)
    case.reply(3, 0x1200, 1)
    case.reply(0, 0x1000, 8)
    case.reply(0, 0x0300, 1)
    case.reply(0, 0x4000, 1)
    case.reply(0, 0x0100, 1)
    case.wait()

    # Messages by routing code
    code = 0x7F
    case.send(2, message(0, code, REQUESTER[2], 0, 0, 0, 0, seed=case.next_seed(2)))
    case.send(0, message(0, code, 0, 0, 0, 0, 0))
    case.send(3, message(5, code, REQUESTER[3], 0, 1, 0, 0, seed=case.next_seed(3)))
    case.send(0, message(1, code, 0, 0, 2, 0, MEMORY[1] + 0x40, seed=case.next_seed(0)))
    case.send(2, message(1, code, REQUESTER[2], 0, 0, 0, MEMORY[3] + 0x40))
    case.send(0, message(2, code, 0, 0, 0, 0x08 << 24, 0))
    case.send(3, message(2, code, REQUESTER[3], 0, 1, 0x02 << 24, 0, seed=case.next_seed(3)))
    case.send(1, message(2, code, REQUESTER[1], 0, 0, 0x00 << 24, 0))
    case.send(0, message(3, code, 0, 0, 0, 0, 0))
    case.send(0, message(3, code, 0, 0, 4, 0, 0, seed=case.next_seed(0)))
    case.wait()
    case.check_counters()

    # Access control: request and completion redirect on bridge 2
    case.config(True, True, secondary, 2, 0x41, 0x000C0000)
    case.config(False, True, secondary, 2, 0x41)
    case.wait()
    case.write(2, 3, 8)
    case.write(2, 1, 4, wide=True)
    case.read(2, 3, 1)
    case.reply(2, 0x1000, 2)
    case.reply(2, 0x0000, 1)
    case.write(3, 2, 8)
    case.reply(3, 0x0800, 1)
    case.wait()

    # Access control: source validation on bridge 3
    case.config(True, True, secondary, 3, 0x41, 0x00010000)
    case.wait()
    case.write(3, 0, 8)
    case.send(3, memory_write(UPSTREAM_32 + 0x300, 4, 0x0300, 0, 0, 0, case.next_seed(3)))
    case.send(3, memory_read(UPSTREAM_32 + 0x400, 1, 0x2000, case.next_tag(3)))
    case.send(3, memory_read(UPSTREAM_32 + 0x500, 1, 0x1100, case.next_tag(3)))
    case.write(3, 1, 4)
    case.wait()
    case.check_counters()

    # Local message is consumed
    case.send(1, message(4, 0x50, REQUESTER[1], 0, 0, 0, 0))
    case.wait()
    return case


def case_ordering_credits():
    case = Case("ordering_credits")
    case.credit_limits(1, [(2, 16), (1, 1), (1, 8), (2, 16), (1, 1), (1, 8)], True)
    case.credit_limits(2, [(2, 16), (1, 1), (1, 8), (2, 16), (1, 1), (1, 8)], True)
    case.credit_limits(3, [(2, 12), (2, 2), (2, 8), (2, 12), (2, 2), (2, 8)], True)
    case.credit_limits(0, [(2, 16), (1, 1), (2, 16), (16, 128), (16, 128), (16, 128)], True)
    case.setup_registers()
    case.wait_up()

    # Earlier posted blocks non-posted and completions of the same port and VC
    case.delay(500)
    case.credit(0, CREDIT_HOLD, classes=0x01)
    case.write(1, 0, 32)
    case.write(1, 0, 16)
    case.write(1, 0, 8)
    case.read(1, 0, 1)
    case.reply(1, 0x0000, 1)
    case.write(1, 2, 8)
    case.read(1, 2, 1)
    case.delay(3000)
    case.credit(0, CREDIT_RETURN)
    case.wait()

    # Posted and completions pass a non-posted request that lacks credits
    case.delay(500)
    case.credit(0, CREDIT_HOLD, classes=0x02)
    case.read(1, 0, 1, late=True)
    case.read(1, 0, 4, late=True)
    case.write(1, 0, 32)
    case.reply(1, 0x0000, 4)
    case.write(1, 0, 8)
    case.reply(1, 0x0000, 1)
    case.wait(ignore_late=True)
    case.credit(0, CREDIT_RETURN)
    case.wait()

    # Egress VC from the destination's map, credits per egress VC
    case.tcvc_map(1, 0x80)
    case.tcvc_map(2, 0xF0)
    case.credit(1, CREDIT_RETURN, 400)
    for count in range(6):
        case.write(0, 1, 32, tc=7)
        case.write(0, 1, 32, tc=0)
        case.write(1, 0, 16, tc=7)
        case.read(0, 2, 1, tc=5)
        case.reply(2, 0x0000, 1, tc=5)
        case.write(2, 1, 8, tc=6)
        case.write(1, 2, 8, tc=6)
    case.wait()
    case.credit(1, CREDIT_RETURN, 100)
    case.tcvc_map(1, 0x00)
    case.tcvc_map(2, 0x00)

    # Longest TLPs fill the posted regions while the destination is blocked
    case.tx_ready(3, READY_LOW)
    for count in range(8):
        case.write(0, 3, 32, wide=True, digest=True)
        case.write(1, 3, 32, wide=True, digest=True)
    case.delay(4000)
    case.tx_ready(3, READY_ALWAYS)
    case.wait()
    case.tcvc_map(0, 0x80)
    case.tcvc_map(3, 0x80)
    case.tx_ready(3, READY_LOW)
    for count in range(6):
        case.write(0, 3, 32, wide=True, digest=True, tc=7)
        case.write(2, 3, 32, wide=True, digest=True, tc=7)
    case.delay(3000)
    case.tx_ready(3, READY_ALWAYS)
    case.wait()
    case.tcvc_map(0, 0x00)
    case.tcvc_map(3, 0x00)

    # Mixed sizes converging on the upstream port
    case.starve(0, 10, 0x0E)
    for count in range(24):
        case.write(1, 0, 32, wide=True)
        case.write(2, 0, 16)
        case.write(3, 0, 16)
    case.wait()
    case.starve(0, 0, 0)

    # Mixed sizes with short credits at a downstream port
    case.credit(3, CREDIT_RETURN, 300)
    case.starve(3, 10, 0x07)
    for count in range(16):
        case.write(0, 3, 32)
        case.write(1, 3, 4)
        case.write(2, 3, 12, wide=True)
    case.wait()
    case.starve(3, 0, 0)
    case.delay(1000)
    reservations_blocking(case)
    credits_in_flight(case)
    case.credits_idle()
    case.check_counters()
    return case


def reservations_blocking(case):
    """Credit and room reservations of two sources at one port (M1).

    Port 0 starts with 2 posted header and 16 data credits and its egress
    stalled. Port 3 fills 14 of the 16 egress lines and every header credit,
    port 2 is then short of credits and reserves them, and port 1 arrives with
    its credits covered but its room short while port 2's reservation refuses
    it. Port 1 must not reserve the room, or each blocks the other for ever.
    """
    case.tx_ready(0, READY_LOW)
    case.credit(0, CREDIT_HOLD, classes=0x01)
    case.write(3, 0, 32, wide=True, digest=True)
    case.write(3, 0, 12)
    case.delay(1500)
    case.write(2, 0, 32)
    case.delay(1000)
    case.credit_limits(0, [(3, 16), (1, 1), (2, 16), (16, 128), (16, 128), (16, 128)])
    case.delay(500)
    case.write(1, 0, 16, wide=True, digest=True)
    case.delay(1500)
    case.tx_ready(0, READY_ALWAYS)
    case.credit(0, CREDIT_RETURN)
    case.wait(timeout_ns=20000)
    case.delay(1000)


def credits_in_flight(case, gap=M3_GAP):
    """Three 1-line writes against 2 header credits (M3).

    Port 1's 10-line write owns port 0 while the 1-line writes of ports 2 and 3
    arrive. After its last line ports 2 and 3 are granted in the next two
    evaluations, and port 1's own 1-line write two evaluations later must see
    both takes, although only the first has reached the credit registers.
    """
    case.credit(0, CREDIT_HOLD, classes=0x01)
    case.write(1, 0, 32, wide=True, digest=True)
    case.write(1, 0, 1)
    case.write(2, 0, 1, gap=gap)
    case.write(3, 0, 1, gap=gap)
    case.delay(3000)
    case.credit(0, CREDIT_RETURN)
    case.wait(timeout_ns=20000)


def case_malformed():
    case = Case("malformed")
    case.credit_limits(0, [(16, 128)] * 5 + [(0, 0)], True)
    case.setup_registers()
    case.wait_up()

    # Each kind of malformed TLP, followed by a good one from the same port
    bad = []
    bad.append((0, Tlp([dw0(0, 0x01, 0, 0, 0, 1), 0x000001FF, MEMORY[1], 0]), FORM_GOOD))
    bad.append((1, Tlp([dw0(2, 0x0C, 0, 0, 0, 1), 0x020002FF, UPSTREAM_32, 0], 0x77), FORM_GOOD))
    bad.append((2, Tlp([dw0(2, 0x00, 0, 0, 0, 33), 0x080003FF, UPSTREAM_32, 0], 0x99),
                FORM_GOOD))
    bad.append((3, memory_write(UPSTREAM_32 + 0x40, 8, REQUESTER[3], 4, 0, 0, 0x1234),
                FORM_EXTRA_DW))
    bad.append((0, memory_write(MEMORY[2] + 0x40, 8, 0, 5, 0, 0, 0x2345), FORM_SHORT_DW))
    bad.append((1, memory_write(UPSTREAM_32 + 0x80, 16, REQUESTER[1], 6, 0, 0, 0x3456),
                FORM_SOP_INSIDE))
    bad.append((2, memory_write(UPSTREAM_32 + 0xC0, 32, REQUESTER[2], 7, 0, 0, 0x4567),
                FORM_NO_EOP))
    bad.append((0, io_read(IO_BASE[1], 0, 8, length=2), FORM_GOOD))
    bad.append((0, config_request(False, False, 0, 0, 0, 0, 0, 9, length=2), FORM_GOOD))
    bad.append((3, message(3, 0x7F, REQUESTER[3]), FORM_GOOD))
    bad.append((1, Tlp([dw0(4, 0x00, 0, 0, 0, 1), 0x020009FF, UPSTREAM_32, 0]), FORM_GOOD))
    bad.append((2, Tlp([dw0(2, 0x0A, 0, 0, 0, 40), 0x0800A000, 0, 0], 0x55), FORM_GOOD))
    bad.append((1, Tlp([dw0(1, 0x04, 0, 0, 0, 1), 0x02000B0F, 0x01000000, 0]), FORM_GOOD))
    bad.append((0, Tlp([dw0(3, 0x05, 0, 0, 0, 1), 0x00000C0F, 0x02000000, 0], 0x66), FORM_GOOD))
    for source, tlp, form in bad:
        case.send(source, tlp, form=form)
        case.write(source, PERMUTATION[source], 8)
    case.wait()
    case.credits_idle()
    case.check_counters()

    # Posted TLPs without a route are dropped
    case.write(0, 0, 8)
    case.send(0, message(0, 0x7F, 0))
    case.reply(0, 0x4000, 1)
    case.write(1, 1, 4, offset=0x100)
    case.write(1, 0, 4)
    case.wait()
    case.check_counters()

    # Port 3 held in reset while traffic to it and to the others goes on
    case.port_reset(3, HOLD_FOREVER, block=False)
    case.delay(300)
    case.wait_up(0x7)
    case.reg_read(0x204)
    for count in range(4):
        case.write(0, 3, 32)
        case.write(0, 1, 32)
        case.read(0, 3, 1)
        case.write(0, 2, 16)
        case.write(1, 3, 8)
        case.write(2, 0, 32)
        case.reply(1, 0x1000, 2)
        case.send(0, message(3, 0x7F, 0, 0, 0, 0, 0))
        case.send(0, message(3, 0x7F, 0, 0, 2, 0, 0, seed=case.next_seed(0)))
    case.wait()
    case.check_counters()

    # UR for a port in reset on the source's VC (F1). Port 0 has no VC1
    # completion credit, so a completion counted on port 3's VC would wait.
    case.tcvc_map(3, 0x80)
    for count in range(2):
        case.read(0, 3, 1, tc=7)
        case.read(0, 3, 2, tc=0)
    case.wait(timeout_ns=20000)
    case.check_counters([0])
    case.tcvc_map(3, 0x00)

    case.port_release(3)
    case.wait_up(0xF)
    case.stable(3)
    for count in range(3):
        case.write(0, 3, 32)
        case.read(0, 3, 2)
        case.send(0, message(3, 0x7F, 0, 0, 0, 0, 0))
    case.wait()
    case.credits_idle()
    case.check_counters()
    malformed_flood(case)
    return case


def malformed_flood(case, port=1, count=FLOOD):
    """One-beat TLPs, each opened TLP cut by the next, beyond the backlog (F3).

    The backlog wraps only where a cut lands on a reporting cycle, so the
    flood is repeated with up to three leading one-beat TLPs to cover every
    phase. The last TLP is closed, since an open one is only judged at the
    next rx_sop. At one report per two PCLK cycles a flood of 128 loses at most a
    few counts to the 62-entry backlog, against 64 lost by a wrap.
    """
    for lead in range(4):
        case.reg_write(0x220 + 4 * port, 0)
        for index in range(count):
            tlp = memory_write(UPSTREAM_32 + 0x40 * index, 1, REQUESTER[port], 0, 0, 0,
                               case.next_seed(port))
            if index < lead or (index - lead) % 2 == 1 or index == count - 1:
                form = FORM_ONE_BEAT
            else:
                form = FORM_OPEN_BEAT
            case.send(port, tlp, form=form, unchecked=True)
        case.wait_sent(1 << port)
        case.delay(2000)
        case.reg_read_range(0x220 + 4 * port, max(63, count - FLOOD_LOSS), count)
        case.reg_write(0x220 + 4 * port, 0)
        case.credits_idle()
    case.write(port, 0, 8)
    case.wait()
    long_releases(case)


def long_releases(case, port=0):
    """Two malformed TLPs of length 0 (1024 DW) released in one event, per class.

    An opened one-beat TLP is cut by a one-beat TLP of its class, so both
    releases of 256 data credits, as their DW0 implies, merge into one event
    of 512. TC7 is on VC1 at the port.
    """
    case.tcvc_map(port, 0x80)
    for tc in (0, 7):
        for kind in (0x00, 0x02, 0x0A):
            for form in (FORM_OPEN_BEAT, FORM_ONE_BEAT):
                tlp = Tlp([dw0(2, kind, tc, 0, 0, 0), (REQUESTER[port] << 16) | 0xFF,
                           UPSTREAM_32 + 0x800, 0], case.next_seed(port))
                case.send(port, tlp, form=form, unchecked=True)
            case.wait_sent(1 << port)
            case.delay(500)
            case.credits_idle()
    case.check_counters([port])
    case.tcvc_map(port, 0x00)
    case.write(port, 1, 8)
    case.wait()


def case_regport():
    case = Case("regport")
    case.wait_up()

    # Every register kind of every bridge
    for bridge in range(4):
        base = bridge * 0x400
        for offset in (0x00, 0x04, 0x08, 0x0C, 0x10, 0x18, 0x1C, 0x20, 0x24, 0x28, 0x2C, 0x30,
                       0x34, 0x40, 0x100, 0x104, 0x200, 0x3FC):
            case.reg_read(base + offset)
        for offset in (0x00, 0x08, 0x34, 0x100):
            case.reg_write(base + offset, 0xFFFFFFFF)
            case.reg_read(base + offset)
        for offset in (0x04, 0x18, 0x1C, 0x20, 0x24, 0x28, 0x2C, 0x30, 0x104):
            case.reg_write(base + offset, 0xFFFFFFFF)
            case.reg_read(base + offset)
            case.reg_write(base + offset, 0xA5A5A5A5 ^ (bridge * 0x01010101))
            case.reg_read(base + offset)
            case.reg_write(base + offset, 0)
            case.reg_read(base + offset)
    case.reg_read(0x200)
    case.reg_write(0x200, 0)
    case.reg_read(0x200)
    case.reg_read(0x204)
    case.reg_write(0x204, 0)
    case.reg_read(0x204)
    for port in range(4):
        case.reg_write(0x210 + 4 * port, 0xFF)
        case.reg_read(0x210 + 4 * port)
        case.reg_write(0x210 + 4 * port, 0x5A ^ port)
        case.reg_read(0x210 + 4 * port)
        case.reg_write(0x210 + 4 * port, 0)
        case.reg_read(0x210 + 4 * port)
    case.check_counters()

    # Counters count and clear on write
    case.setup_registers()
    for port in range(4):
        for count in range(port + 1):
            case.send(port, Tlp([dw0(0, 0x01, 0, 0, 0, 1), (REQUESTER[port] << 16) | 0xFF,
                                 UPSTREAM_32, 0]))
            case.read(port, port if port else 0, 1, offset=0x300)
            case.write(port, port if port else 0, 2, offset=0x400)
    case.wait()
    case.credits_idle()
    case.check_counters()
    for port in range(4):
        case.reg_write(0x220 + 4 * port, 0x1234)
        case.check_counters([port])
        case.reg_write(0x230 + 4 * port, 0)
        case.reg_write(0x240 + 4 * port, 0xFFFFFFFF)
        case.check_counters([port])

    # In-band and register port on one register
    address = 0x428
    for trial in range(8):
        inband = 0x11110000 + trial
        regport = 0x22220000 + trial
        case.config(True, True, BUS[0][1], 1, address >> 2 & 0xFF, inband)
        case.wait_sent(0x1)
        case.delay(trial * 23)
        case.reg_write_async(address, regport)
        case.wait()
        case.reg_read_either(address, inband, regport)
        case.reg_write(address, 0)
    case.reg_write(address, PREFETCH[1] >> 32)
    case.reg_read(address)

    # Register port against in-band reads of the switch registers
    for count in range(4):
        case.config(False, False, 0, 0, 0x80)
        case.config(False, False, 0, 0, 0x84 + count)
        case.reg_read(0x200)
        case.reg_read(0x210 + 4 * count)
    case.wait()

    # Configuration completions while another source sends to the same egress
    for count in range(16):
        case.write(1, 0, 32)
        case.write(2, 0, 16)
        case.config(False, False, 0, 0, count % 16)
        case.config(False, True, BUS[0][1], 1 + count % 3, 0x06)
        case.read(0, 0, 1)
    case.wait()
    case.credits_idle()
    case.check_counters()
    return case


def case_gen1():
    case = Case("gen1")
    case.switch.clock_ref_active = 1
    case.setup_registers()
    case.wait_up()
    case.reg_read(0x204)
    for count in range(24):
        wide, digest = WORKLOAD_FORMS[count % 3]
        for source in range(4):
            case.write(source, PERMUTATION[source], 32, wide, digest)
    case.delay(2500)
    case.mark(False)
    case.delay(5000)
    case.mark(True, 2)
    case.wait()
    for count in range(6):
        case.read(0, 1 + count % 3, 4)
        case.reply(1 + count % 3, 0x0000, 4)
        case.read(2, 0, 1)
        case.read(0, 0, 1)
        case.config(False, True, BUS[0][1], 1 + count % 3, 0x00)
        case.send(0, message(3, 0x7F, 0, 0, 1, 0, 0, seed=case.next_seed(0)))
    case.wait()
    case.credits_idle()
    case.check_counters()
    return case


def case_switchover():
    case = Case("switchover")
    case.setup_registers()
    case.wait_up()
    case.clock_select(0, 1000)
    case.reg_read(0x204)
    for turn in range(3):
        for count in range(10):
            for source in range(4):
                case.write(source, PERMUTATION[source], 32 if count % 2 else 12, count % 3 == 1)
            case.read(0, 1 + count % 3, 2)
            case.reply(3, 0x0000, 8)
        case.delay(700 + 300 * turn)
        case.clock_select(1, 1000)
        case.reg_read(0x204)
        case.delay(1200)
        case.clock_select(0, 1000)
        case.reg_read(0x204)
        case.wait()
    malformed_across_switch(case)
    case.clock_select(1, 1000)
    for count in range(8):
        for source in range(4):
            case.write(source, PERMUTATION[source], 16)
    case.delay(500)
    case.clock_select(0, 1000)
    case.wait()
    case.reg_read(0x204)
    case.credits_idle()
    case.check_counters()
    scan_clocked_traffic(case)
    return case


def malformed_across_switch(case, port=0, leads=range(50, 66)):
    """Eight two-beat malformed TLPs while the core clock pauses for a switch.

    TC7 is on VC1 at the port, so the burst holds three posted TLPs and one
    non-posted and one completion on VC0 and one TLP of each class on VC1,
    exactly the ingress header credits. The PCLK side reports one malformed
    TLP every two PCLK cycles, so one or two reports fall into the pause
    between the two clocks. The select changes some lead_ns after the burst
    is queued, which is 35 to 55 ns after its first beat, and the lead steps
    through one report period (16 ns) to place the pause at every phase of
    the reports. Each lead switches once towards REFCLK and once back.
    """
    case.tcvc_map(port, 0x80)
    case.reg_write(0x220 + 4 * port, 0)
    for lead_ns in leads:
        for select in (1, 0):
            for tc in (0, 7):
                for count in range(3 if tc == 0 else 1):
                    tlp = memory_write(MEMORY[1] + 0x40 * count, 1, REQUESTER[port], case.next_tag(port),
                                       tc, 0, case.next_seed(port))
                    case.send(port, tlp, form=FORM_TWO_BEATS)
                tlp = memory_read(MEMORY[2], 1, REQUESTER[port], case.next_tag(port), tc)
                case.send(port, tlp, form=FORM_TWO_BEATS)
                tlp = completion(REQUESTER[port] | 0x8, REQUESTER[3], case.next_tag(port), 0, 0, tc)
                case.send(port, tlp, form=FORM_TWO_BEATS)
            case.delay(lead_ns)
            case.clock_select(select, 1000)
            case.wait_sent(1 << port, 2000)
            case.delay(300)
            case.reg_read(0x220 + 4 * port)
            case.reg_write(0x220 + 4 * port, 0)
            case.credits_idle()
    case.tcvc_map(port, 0x00)


def case_reversal():
    """clk_sel_ref reversed while a switch is in progress, for the netlist run.

    From each clock the select changes and changes back 0 to 99.5 ns later,
    at every REFCLK phase from 0 to 9.5 ns, in 0.5 ns steps. The first 100 ns
    hold every stage of both synchronisers and the gate enables, and 200 ns
    of settling cover a whole switch each way. TLPs are in flight across the
    first trials.
    """
    case = Case("reversal")
    case.setup_registers()
    case.wait_up()
    for start in (0, 1):
        case.clock_select(start, 1000)
        for count in range(8):
            for source in range(4):
                case.write(source, PERMUTATION[source], 32 if count % 2 else 12, count % 3 == 1)
            case.read(0, 1 + count % 3, 2)
            case.reply(3, 0x0000, 8)
        case.clock_reversal(start, (0, 500, 20), (0, 500, 200), 200)
        case.wait()
    case.clock_select(0, 1000)
    case.reg_read(0x204)
    case.credits_idle()
    case.check_counters()
    return case


def scan_clocked_traffic(case, pclk_held=False):
    """Traffic through every port with scan_mode = 1 and scan_en = 0.

    Every tree then carries SCAN_CLK (40 ns) and the resets stay released, so
    the switch runs as a slow switch on one clock. With pclk_held the bench
    holds the pN_pclk pins low, and each PCLK tree gets SCAN_CLK only through
    its partition's scan clock mux.
    """
    case.scan_clock(pclk_held)
    case.delay(2000)
    case.reg_read(0x204)
    for count in range(2):
        for source in range(4):
            case.write(source, PERMUTATION[source], 16)
            case.write(source, (source + 2) % 4, 8, wide=True)
        case.read(0, 2, 2)
        case.reply(3, 0x0000, 4)
    case.wait(timeout_ns=40000)
    case.credits_idle()
    case.check_counters()


def case_scan_clocked():
    case = Case("scan_clocked")
    case.setup_registers()
    case.wait_up()
    for count in range(4):
        for source in range(4):
            case.write(source, PERMUTATION[source], 32 if count % 2 else 12)
        case.reply(1 + count % 3, 0x0000, 8)
    case.wait()
    case.credits_idle()
    scan_clocked_traffic(case, pclk_held=True)
    return case


def reset_traffic(case, count, exclude=()):
    for index in range(count):
        for source in range(4):
            dest = PERMUTATION[source] if index % 2 else (source + 2) % 4
            if source in exclude or dest in exclude:
                continue
            case.write(source, dest, 32 if index % 3 else 20, index % 3 == 2)
        case.reply(1 + index % 3, 0x0000, 2)


def case_port_reset():
    case = Case("port_reset")
    case.credit_limits(3, [(2, 16)] * 6, True)
    case.setup_registers()
    case.wait_up()

    # Each port alone, one PCLK cycle and long, in mid-traffic
    for port in range(4):
        for length in (0, 900):
            reset_traffic(case, 10)
            case.wait_tx_count(PERMUTATION[port], 3)
            case.port_reset(port, length)
            for count in range(3):
                case.write(port, PERMUTATION[port], 32)
            case.wait_up()
            case.stable(port)
            case.wait()
            reset_traffic(case, 2)
            case.wait()

    # Short reset of a port while its egress carries a long TLP
    for port in range(4):
        for count in range(4):
            case.write(PERMUTATION[port], port, 32, wide=True, digest=True)
        case.wait_tx_open(port)
        case.port_reset(port, 0)
        case.wait_up()
        case.stable(port)
        case.wait()
        case.write(PERMUTATION[port], port, 32)
        case.wait()

    # Reservation holder reset, then the holder's destination
    case.credit(3, CREDIT_HOLD)
    for count in range(4):
        case.write(1, 3, 32)
        case.write(2, 3, 32)
        case.write(0, 3, 8)
    case.delay(1500)
    case.port_reset(1, 400)
    case.credit(3, CREDIT_RETURN, 150)
    case.wait_up()
    case.stable(1)
    case.wait()
    case.credit(3, CREDIT_HOLD)
    for count in range(4):
        case.write(1, 3, 32)
        case.write(2, 3, 32)
    case.delay(1500)
    case.port_reset(3, 600)
    case.credit(3, CREDIT_RETURN, 150)
    case.wait_up()
    case.stable(3)
    case.wait()
    for count in range(3):
        case.write(1, 3, 32)
        case.write(2, 3, 32)
        case.write(0, 3, 8)
    case.wait()
    reservation_of_changed_head(case)
    exact_credits(case)
    exact_credits_by_class(case)
    ingress_map(case)
    empty_queue_reserves_nothing(case)
    non_posted_wraps(case)
    case.credits_idle()
    return case


def reservation_of_changed_head(case):
    """A UR head reserves its own egress, then is forwarded (M2).

    Port 0 gets one completion header credit and its returns are held. Port 1's
    completion takes that credit and port 1 is reset. Port 0's read to port 1
    is then a UR short of credits and reserves port 0's completion credits.
    Once port 1 is up the read goes to port 1, and that grant must end the
    reservation, or completions to port 0 wait for ever.
    """
    case.credit_limits(0, [(16, 128), (16, 128), (1, 8), (16, 128), (16, 128), (16, 128)])
    case.port_reset(0, 200)
    case.wait_up()
    case.stable(0)
    case.credit(0, CREDIT_HOLD, classes=0x04)
    case.reply(1, 0x0000, 1)
    case.wait()
    case.port_reset(1, HOLD_FOREVER, block=False)
    case.delay(300)
    case.wait_up(0xD)
    case.stable(1)
    case.read(0, 1, 1, outcome=model.Outcome(model.KIND_FWD, 0x2))
    case.delay(2000)
    case.port_release(1)
    case.wait_up()
    case.wait_tx_count(1, 1, 5000)
    case.credit(0, CREDIT_RETURN)
    case.reply(1, 0x0000, 1)
    case.reply(2, 0x0000, 2)
    case.wait(timeout_ns=20000)
    case.credit_limits(0, [(16, 128)] * 6)


def exact_credits(case):
    """Every TLP of a class meets the exact credit limit of port 3.

    Port 3 comes up with small limits and holds its returns. In each class the
    first TLP uses the last data credits (or, for NP1, the last header
    credits), so the next one must wait until the returns start, however
    often the limits are presented again meanwhile. A switch that sends it
    overflows the link partner.
    """
    case.tcvc_map(0, 0x80)
    case.tcvc_map(3, 0x80)
    case.credit_limits(3, [(4, 8), (4, 2), (4, 8), (4, 8), (2, 8), (4, 8)])
    case.port_reset(3, 200)
    case.wait_up()
    case.stable(3)
    case.credit(3, CREDIT_HOLD)
    case.write(1, 3, 32)
    case.write(1, 3, 1)
    case.write(2, 3, 32, tc=7)
    case.write(2, 3, 1, tc=7)
    case.reply(0, 0x1000, 32)
    case.reply(0, 0x1000, 1)
    case.reply(0, 0x1000, 32, tc=7)
    case.reply(0, 0x1000, 1, tc=7)
    for count in range(3):
        case.send(0, io_write(IO_BASE[3] + 4 * count, 0, case.next_tag(0), case.next_seed(0)))
    for count in range(4):
        case.read(0, 3, 1, tc=7)
    case.delay(4000)
    case.credit(3, CREDIT_RETURN, 150)
    case.wait(timeout_ns=20000)

    # Header credits alone
    case.delay(1000)
    case.credit(3, CREDIT_HOLD)
    for count in range(5):
        case.write(1, 3, 1)
        case.write(2, 3, 1, tc=7)
        case.reply(0, 0x1000, 1)
        case.reply(0, 0x1000, 1, tc=7)
        case.read(0, 3, 1)
    for count in range(3):
        case.read(0, 3, 1, tc=7)
    case.delay(3000)
    case.credit(3, CREDIT_RETURN, 150)
    case.wait(timeout_ns=20000)
    case.tcvc_map(0, 0x00)
    case.tcvc_map(3, 0x00)
    case.credit_limits(3, [(16, 128)] * 6)


def exact_credits_by_class(case):
    """Exact limits of one class while the other VC has plenty.

    TC7 is on VC1 at ports 0, 2 and 3. Port 3's two reads of its own window
    get UR completions, which leave port 3's two VC1 non-posted headers as
    they were, so the third of port 0's reads to port 3 waits for the
    returns. Port 0's second completion to port 2 finds the VC1 completion
    data used up and VC0 free, so it must wait for the returns. Then port
    2's 9-line completion leaves one VC0 completion data credit at port 3,
    and the 1-line completions of ports 0 and 1 are granted in consecutive
    evaluations, so port 1's must see port 0's take in flight and wait.
    """
    case.tcvc_map(0, 0x80)
    case.tcvc_map(2, 0x80)
    case.tcvc_map(3, 0x80)
    case.credit_limits(2, [(16, 128)] * 5 + [(4, 8)])
    case.credit_limits(3, [(16, 128), (16, 128), (4, 9), (16, 128), (2, 8), (16, 128)])
    case.port_reset(2, 200)
    case.port_reset(3, 200)
    case.wait_up()
    case.stable(2)
    case.stable(3)
    for count in range(2):
        case.read(3, 3, 1, tc=7)
    case.wait()
    case.credit(3, CREDIT_HOLD)
    for count in range(3):
        case.read(0, 3, 1, tc=7)
    case.delay(3000)
    case.credit(3, CREDIT_RETURN, 150)
    case.wait(timeout_ns=20000)

    # VC1 completion data at port 2
    case.credit(2, CREDIT_HOLD)
    case.reply(0, 0x0800, 32, tc=7)
    case.reply(0, 0x0800, 1, tc=7)
    case.delay(3000)
    case.credit(2, CREDIT_RETURN, 150)
    case.wait(timeout_ns=20000)

    # Data of a 1-line take in flight
    case.delay(1000)
    case.credit(3, CREDIT_HOLD)
    case.reply(2, 0x1000, 32)
    case.reply(0, 0x1000, 1, gap=45)
    case.reply(1, 0x1000, 1, gap=45)
    case.delay(3000)
    case.credit(3, CREDIT_RETURN, 150)
    case.wait(timeout_ns=20000)
    for port in (0, 2, 3):
        case.tcvc_map(port, 0x00)
    case.credit_limits(2, [(16, 128)] * 6)
    case.credit_limits(3, [(16, 128)] * 6)


def header_credits_at_load(case):
    """Port 0 keeps 40 header credits of every class through a core reset.

    The limits of the PCLK side survive the core reset, so all 40 are available
    from the credit load, and 12 TLPs of each class must reach port 0 while
    its returns are held. TC7 is on VC1 at port 0.
    """
    case.credit_limits(0, [(40, 128)] * 6)
    case.delay(1000)
    case.core_reset(100, access_after=False)
    case.wait_up()
    case.setup_registers()
    case.tcvc_map(0, 0x80)
    case.credit(0, CREDIT_HOLD)
    for count in range(12):
        for tc in (0, 7):
            case.write(1, 0, 1, tc=tc)
            case.read(2, 0, 1, tc=tc)
            case.reply(3, 0x0000, 1, tc=tc)
    case.wait_tx_count(0, 72, 15000)
    case.credit(0, CREDIT_RETURN)
    case.wait(timeout_ns=20000)
    case.tcvc_map(0, 0x00)
    case.credit_limits(0, [(16, 128)] * 6)


def ingress_map(case):
    """TC5 on VC1 at port 1: its TLPs use and release the VC1 credits.

    Then TLPs of every VC1 class go to port 2.
    """
    case.tcvc_map(1, 0x20)
    for count in range(3):
        case.write(1, 0, 8, tc=5)
        case.read(1, 2, 1, tc=5)
        case.write(1, 2, 4, tc=4)
    case.wait()
    case.credits_idle()
    case.tcvc_map(1, 0x00)

    # Every VC1 class at port 2
    case.tcvc_map(2, 0x80)
    for count in range(2):
        case.write(0, 2, 8, tc=7)
        case.read(0, 2, 1, tc=7)
        case.reply(0, 0x0800, 2, tc=7)
    case.wait(timeout_ns=20000)
    case.tcvc_map(2, 0x00)


def empty_queue_reserves_nothing(case):
    """A queue that has sent its last TLP reserves nothing.

    Port 1 sends one VC1 write to port 2 and then nothing from that queue.
    Port 0's writes then use up port 2's posted credits while its returns are
    held, and port 3's writes to port 2 wait. Once the credits come back,
    port 3's writes must all arrive.
    """
    case.tcvc_map(1, 0x80)
    case.write(1, 2, 8, tc=7)
    case.wait()
    case.delay(500)
    case.credit(2, CREDIT_HOLD, classes=0x01)
    for count in range(16):
        case.write(0, 2, 32)
    case.wait_tx_count(2, 16, 10000)
    case.delay(1000)
    for count in range(4):
        case.write(3, 2, 32)
    case.delay(1000)
    case.credit(2, CREDIT_RETURN)
    case.wait(timeout_ns=20000)
    case.tcvc_map(1, 0x00)


def held_completion(case, source, dest, tc=0):
    """A 1-line CplD from source waits in its completion region.

    The other two ports fill the 16 lines of dest's egress FIFO while dest
    takes no beat, so the completion stays on its first line until dest's
    tx_ready returns.
    """
    case.tx_ready(dest, READY_LOW)
    first, second = [port for port in range(4) if port not in (source, dest)]
    case.write(first, dest, 32)
    case.write(second, dest, 24)
    for count in range(3):
        case.write(first, dest, 1)
    case.delay(1500)
    case.reply(source, REQUESTER[dest], 1, tc=tc)
    case.delay(500)


def non_posted_wraps(case):
    """Non-posted TLPs that wrap around the 3-line regions NP0 and NP1 of port 1.

    A 3 DW MRd takes 2 lines with its UR line, and an IOWr or a 4 DW MRd with
    a digest takes 3, so after the MRd each of the others starts on the
    region's last line and wraps. With one header credit every TLP waits for
    the release of the one before. A port reset puts every region of port 1
    at its first line, and a completion then waits on the first line of the
    next region, which no write of the sequence may reach. Each MRd moves
    the start back by one line, so the sequence runs three times.
    """
    case.port_reset(1, 0)
    case.wait_up()
    case.stable(1)
    held_completion(case, 1, 0)
    for round in range(3):
        case.read(1, 2, 1)
        for count in range(2):
            tag = case.next_tag(1)
            tlp = Tlp([dw0(2, 0x02, 0, 1, 0, 1), (REQUESTER[1] << 16) | (tag << 8) | 0x0F,
                       IO_BASE[2] + 0x40 + 4 * tag, 0], case.next_seed(1), case.next_seed(1) ^ 0xD16E57)
            case.send(1, tlp)
    case.wait_tx_count(2, 9, 20000)
    case.tx_ready(0, READY_ALWAYS)
    case.wait(timeout_ns=20000)

    # TC1 on VC1 at the source and at the destination
    case.port_reset(1, 0)
    case.wait_up()
    case.stable(1)
    case.tcvc_map(1, 0x02)
    case.tcvc_map(0, 0x02)
    held_completion(case, 1, 2, tc=1)
    for round in range(3):
        case.read(1, 0, 1, tc=1)
        for count in range(2):
            tag = case.next_tag(1)
            address = UPSTREAM_64 + 0x1000 + 0x40 * tag
            tlp = Tlp([dw0(1, 0x00, 1, 1, 0, 4), (REQUESTER[1] << 16) | (tag << 8) | 0xFF,
                       address >> 32, address & 0xFFFFFFFC], 0, case.next_seed(1) ^ 0xD16E57)
            case.send(1, tlp)
    case.wait_tx_count(0, 9, 20000)
    case.tx_ready(2, READY_ALWAYS)
    case.wait(timeout_ns=20000)
    case.tcvc_map(1, 0x00)
    case.tcvc_map(0, 0x00)


def case_core_reset():
    case = Case("core_reset")
    case.credit_limits(2, [(3, 24), (2, 2), (2, 8), (3, 24), (2, 2), (2, 8)], True)
    case.setup_registers()
    case.wait_up()

    # Core reset with egress TLPs open
    for turn in range(2):
        case.tx_ready(1 + turn, READY_RANDOM, 25)
        reset_traffic(case, 8)
        case.wait_sent(0xF)
        case.wait_tx_open(1 + turn)
        case.tx_ready(1 + turn, READY_ALWAYS)
        case.core_reset(60 + 500 * turn, first=[
            (1, memory_read(0x100 + 0x40 * turn, 1, REQUESTER[1], 0x40 + turn))])
        case.wait_up()
        case.wait()
        case.setup_registers()
        case.wait()
        reset_traffic(case, 3)
        case.wait()
        case.credits_idle()

    # Credits partly used on a link across a core reset
    case.credit(2, CREDIT_HOLD)
    case.delay(200)
    case.write(0, 2, 32)
    case.write(0, 2, 32)
    case.delay(1500)
    case.core_reset(100)
    case.wait_up()
    case.setup_registers()
    for count in range(3):
        case.write(0, 2, 32)
    case.delay(2000)
    case.credit(2, CREDIT_RETURN, 100)
    case.wait()

    # Core reset while tx_ready is held low
    case.tx_ready(3, READY_RANDOM, 30)
    for count in range(6):
        case.write(2, 3, 32)
        case.write(0, 3, 32)
    case.wait_sent(0xF)
    case.wait_tx_open(3)
    case.tx_ready(3, READY_LOW)
    case.delay(30)
    case.core_reset(80, first=[(2, memory_read(0x200, 1, REQUESTER[2], 0x50))])
    case.delay(200)
    case.wait_up(0x7)
    case.wait()
    case.tx_ready(3, READY_ALWAYS)
    case.wait_up()
    case.setup_registers()
    case.wait()
    reset_traffic(case, 3)
    case.wait()
    case.credits_idle()
    case.check_counters()
    header_credits_at_load(case)
    case.credits_idle()
    credits_across_core_reset(case)
    case.credits_idle()
    core_reset_inside_rx(case)
    return case


def credits_across_core_reset(case):
    """Every port holds its returns with credits of every class partly used at a core reset.

    The core must load the consumed counts of the PCLK side, so after the
    reset only one more TLP of each class fits each port until the returns
    start. The header limits bind at ports 0 and 2 and the data limits at
    ports 1 and 3 (non-posted headers at all four). TC7 is on VC1 at every
    port, so each class of both VCs carries TLPs. Port d takes its writes
    from port d + 2, its reads from d + 1 and its completions from d + 3.
    Completions and reads go first, since none may pass a write that waits.
    """
    for port in range(4):
        if port % 2 == 0:
            limits = [(3, 64), (2, 2), (2, 64)]
        else:
            limits = [(8, 24), (2, 2), (8, 8)]
        case.tcvc_map(port, 0x80)
        case.credit_limits(port, limits * 2)
        case.port_reset(port, 200)
    case.wait_up()
    for port in range(4):
        case.stable(port)
        case.credit(port, CREDIT_HOLD)
    case.delay(200)
    for tc in (0, 7):
        for port in range(4):
            case.reply((port + 3) % 4, REQUESTER[port], 16, tc=tc)
            case.read((port + 1) % 4, port, 1, tc=tc)
            for count in range(2):
                case.write((port + 2) % 4, port, 32, tc=tc)
    case.wait_sent(0xF)
    case.delay(2000)
    case.core_reset(100)
    case.wait_up()
    case.setup_registers()
    for port in range(4):
        case.tcvc_map(port, 0x80)
    for tc in (0, 7):
        for port in range(4):
            for count in range(2):
                case.reply((port + 3) % 4, REQUESTER[port], 16, tc=tc)
                case.read((port + 1) % 4, port, 1, tc=tc)
    for tc in (0, 7):
        for port in range(4):
            for count in range(3):
                case.write((port + 2) % 4, port, 32, tc=tc)
    case.delay(8000)
    for port in range(4):
        case.credit(port, CREDIT_RETURN, 100)
    case.wait()
    for port in range(4):
        case.tcvc_map(port, 0x00)
        case.credit_limits(port, [(16, 128)] * 6)


def core_reset_inside_rx(case):
    """A core reset falls about 15 beats into a 32 DW write at ports 0 and 2.

    Both writes are discarded, so any copy of them at an egress is an error.
    Their remaining beats, taken once the ports are live again, must be
    dropped, and the clear must return their credits.
    """
    pairs = ((0, 1), (2, 3))
    for source, dest in pairs:
        case.write(source, dest, 32, outcome=model.Outcome(model.KIND_DROP))
    case.delay(120)
    case.core_reset(100)
    case.wait_up()
    case.setup_registers()
    for source, dest in pairs:
        case.write(source, dest, 32)
        case.read(source, dest, 1)
    case.wait()
    case.credits_idle()


def case_mixed():
    case = Case("mixed", 7)
    case.setup_registers()
    case.wait_up()
    for count in range(40):
        for source in range(4):
            dest = case.random.choice([d for d in range(4) if d != source])
            case.write(source, dest, 32, count % 3 == 1, count % 3 == 2)
    case.delay(2500)
    case.mark(False)
    case.delay(6000)
    case.mark(True, 1)
    case.wait()
    case.credits_idle()
    case.check_counters()
    return case


def case_random(seed):
    case = Case("random_%d" % seed, seed)
    pick = case.random
    case.setup_registers()
    if seed % 2 == 0:
        for port in range(4):
            case.tcvc_map(port, pick.choice([0x00, 0x80, 0xF0, 0xAA]))
        for port in range(4):
            case.credit_limits(port, [(pick.randint(2, 6), pick.randint(8, 24)) for q in range(6)],
                               True)
            case.credit(port, CREDIT_RETURN, pick.randint(50, 600))
    case.wait_up()
    for port in range(4):
        case.tx_ready(port, READY_RANDOM, pick.choice([40, 70, 90]))
    for index in range(320):
        source = pick.randrange(4)
        kind = pick.choice(["write", "write", "read", "reply", "io", "config", "message"])
        tc = pick.randrange(8)
        gap = pick.choice([0, 0, 0, 2, 9])
        if kind == "write":
            dest = pick.randrange(4)
            case.write(source, dest, pick.randint(1, 32), pick.random() < 0.5,
                       pick.random() < 0.3, tc, gap=gap)
        elif kind == "read":
            case.read(source, pick.randrange(4), pick.randint(1, 32), pick.random() < 0.5, tc,
                      gap=gap)
        elif kind == "reply":
            bus = pick.choice([0x00, 0x02, 0x05, 0x08, 0x0C, 0x10, 0x1F, 0x30])
            case.reply(source, bus << 8, pick.randint(0, 32), tc, gap=gap)
        elif kind == "io" and source == 0:
            dest = pick.randint(1, 3)
            case.send(0, io_write(IO_BASE[dest] + 4 * pick.randrange(64), 0, case.next_tag(0),
                                  case.next_seed(0)), gap=gap)
        elif kind == "config" and source == 0:
            if pick.random() < 0.5:
                case.config(False, True, BUS[0][1], pick.randint(1, 3),
                            pick.choice([0x00, 0x06, 0x08, 0x41]), gap=gap)
            else:
                case.config(False, True, pick.choice([0x02, 0x09, 0x10, 0x15]), 0, 0x00, gap=gap)
        else:
            route = pick.choice([0, 1, 2, 3, 5]) if source == 0 else pick.choice([0, 1, 2, 5])
            data = pick.choice([0, 1, 4])
            if route == 1:
                upper, lower = 0, MEMORY[pick.randint(1, 3)] + 0x80
            else:
                upper, lower = pick.choice([0x02, 0x08, 0x10, 0x00]) << 24, 0
            case.send(source, message(route, 0x7F, REQUESTER[source], 0, data, upper, lower,
                                      0, case.next_seed(source)), gap=gap)
        if index % 80 == 79:
            case.wait()
    case.wait()
    for port in range(4):
        case.tx_ready(port, READY_ALWAYS)
    case.credits_idle()
    case.check_counters()
    return case


CASES = {
    "workload": case_workload,
    "routing": case_routing,
    "ordering_credits": case_ordering_credits,
    "malformed": case_malformed,
    "regport": case_regport,
    "gen1": case_gen1,
    "switchover": case_switchover,
    "scan_clocked": case_scan_clocked,
    "reversal": case_reversal,
    "port_reset": case_port_reset,
    "core_reset": case_core_reset,
    "mixed": case_mixed,
    "random_1": lambda: case_random(1),
    "random_2": lambda: case_random(2),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests",
                                                      "cases"))
    parser.add_argument("names", nargs="*")
    options = parser.parse_args()
    for name in options.names or CASES:
        case = CASES[name]()
        path = os.path.join(options.out, name + ".hex")
        case.save(path, "model/gen_cases.py")
        print("%-18s %5d records" % (name, len(case.records)))


if __name__ == "__main__":
    main()
