# Haven-XFB reference model

from fractions import Fraction

CANONICAL_NAN = 0x7FC00000
ID_VALUE = 0x58464231
LINE_BYTES = 32
PAGE_BYTES = 4096

# Register offsets
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_CONFIG = 0x00C
REG_BRESP_COUNT = 0x010
REG_PRIM_NEEDED_LO = 0x018
REG_PRIM_NEEDED_HI = 0x01C
REG_PRIM_WRITTEN_LO = 0x020
REG_PRIM_WRITTEN_HI = 0x024
CONFIG_MASK = 0x00F113FF
STATUS_W1C_MASK = 0x3F0


def reg_base_lo(buffer):
    return 0x040 + 0x20 * buffer


def reg_base_hi(buffer):
    return 0x044 + 0x20 * buffer


def reg_size(buffer):
    return 0x048 + 0x20 * buffer


def reg_offset(buffer):
    return 0x04C + 0x20 * buffer


def reg_layout(buffer):
    return 0x050 + 0x20 * buffer


def reg_map_lo(buffer):
    return 0x054 + 0x20 * buffer


def reg_map_hi(buffer):
    return 0x058 + 0x20 * buffer


def reg_view_offset(view):
    return 0x0C0 + 0x8 * view


def reg_view_vpi(view):
    return 0x0C4 + 0x8 * view


def shaping_registers():
    addresses = [REG_CONFIG, REG_BRESP_COUNT, REG_PRIM_NEEDED_LO, REG_PRIM_NEEDED_HI,
                 REG_PRIM_WRITTEN_LO, REG_PRIM_WRITTEN_HI]
    for buffer in range(4):
        addresses += [reg_base_lo(buffer), reg_base_hi(buffer), reg_size(buffer), reg_offset(buffer),
                      reg_layout(buffer), reg_map_lo(buffer), reg_map_hi(buffer)]
    for view in range(4):
        addresses += [reg_view_offset(view), reg_view_vpi(view)]
    return addresses


def config_word(views, buffers, verts, vtx16, vp_en=0, vp_dword=0):
    return (views & 0xF) | (buffers & 0xF) << 4 | (verts & 3) << 8 | (vtx16 & 1) << 12 | \
        (vp_en & 1) << 16 | (vp_dword & 0xF) << 20


def map_words(slots):
    low = 0
    high = 0
    for index, dword in enumerate(slots):
        if index < 8:
            low |= (dword & 0xF) << (4 * index)
        else:
            high |= (dword & 0xF) << (4 * (index - 8))
    return low, high


# FP32 multiply-add

def _decode(bits):
    sign = bits >> 31 & 1
    exponent = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan", sign, None) if fraction else ("inf", sign, None)
    if exponent == 0:
        return ("zero", sign, Fraction(0))
    return ("num", sign, Fraction(fraction | 0x800000) * Fraction(2) ** (exponent - 150))


def _round(value):
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    numerator = magnitude.numerator
    denominator = magnitude.denominator

    # Find e with 2^e <= magnitude < 2^(e+1)
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        below = numerator < denominator << exponent
    else:
        below = numerator << -exponent < denominator
    if below:
        exponent -= 1

    # Round the 24-bit significand to nearest even
    shift = 23 - exponent
    if shift >= 0:
        scaled_numerator = numerator << shift
        scaled_denominator = denominator
    else:
        scaled_numerator = numerator
        scaled_denominator = denominator << -shift
    quotient, remainder = divmod(scaled_numerator, scaled_denominator)
    if 2 * remainder > scaled_denominator or (2 * remainder == scaled_denominator and quotient & 1):
        quotient += 1
    if quotient == 1 << 24:
        quotient = 1 << 23
        exponent += 1

    if exponent > 127:
        return sign << 31 | 0x7F800000
    if exponent < -126:
        return sign << 31
    return sign << 31 | (exponent + 127) << 23 | (quotient - (1 << 23))


def fma(multiplier, multiplicand, addend):
    """Return addend + multiplier * multiplicand as FP32 bits."""
    kind_a, sign_a, value_a = _decode(multiplier)
    kind_b, sign_b, value_b = _decode(multiplicand)
    kind_c, sign_c, value_c = _decode(addend)
    if "nan" in (kind_a, kind_b, kind_c):
        return CANONICAL_NAN
    product_sign = sign_a ^ sign_b

    # Infinite product
    if kind_a == "inf" or kind_b == "inf":
        if kind_a == "zero" or kind_b == "zero":
            return CANONICAL_NAN
        if kind_c == "inf" and sign_c != product_sign:
            return CANONICAL_NAN
        return product_sign << 31 | 0x7F800000
    if kind_c == "inf":
        return sign_c << 31 | 0x7F800000

    # Exact sum
    product = value_a * value_b
    if product_sign:
        product = -product
    addend_value = -value_c if sign_c else value_c
    total = product + addend_value

    # Zero sum is +0 unless both terms are -0
    if total == 0:
        product_is_zero = kind_a == "zero" or kind_b == "zero"
        if product_is_zero and kind_c == "zero" and product_sign and sign_c:
            return 0x80000000
        return 0
    return _round(total)


class Xfb:
    def __init__(self, bresp_period=0):
        self.memory = {}
        self.aw = []
        self.w = []
        self.bresp_period = bresp_period
        self.reset()

    # Core reset
    def reset(self):
        self.enable = 0
        self.config = 0
        self.bresp_count = 0
        self.prim_needed = 0
        self.prim_written = 0
        self.captured_needed = 0
        self.captured_written = 0
        self.base = [0] * 4
        self.size = [0] * 4
        self.offset = [0] * 4
        self.layout = [0] * 4
        self.map_lo = [0] * 4
        self.map_hi = [0] * 4
        self.view_offset = [0] * 4
        self.view_vpi = [0] * 4
        self.overflow = 0
        self.bresp_flag = 0
        self.sideband = 0
        self.bursts_since_reset = 0

    # Configuration fields
    def views(self):
        return [v for v in range(4) if self.config >> v & 1]

    def buffers(self):
        return [b for b in range(4) if self.config >> (4 + b) & 1]

    def verts(self):
        return max(1, self.config >> 8 & 3)

    def vtx16(self):
        return self.config >> 12 & 1

    def beats_per_primitive(self):
        return self.verts() * (2 if self.vtx16() else 1)

    def dwords(self, buffer):
        return (self.layout[buffer] & 0xF) + 1

    # Terms of the interface specification's full-rate rule (B, M, G), for the present configuration
    def admission_terms(self):
        buffers = self.buffers()
        verts = self.verts()
        record = self.dwords(buffers[0])
        beats = self.beats_per_primitive()
        view_beats = sum((verts * self.dwords(buffer) + 14) // 8 for buffer in buffers)
        gather_wait = max(2 * min(verts - 1, (8 * k + 7) // record) - k for k in range(6))
        return {"B": beats, "M": view_beats, "G": gather_wait}

    # W beats of each replica of the next primitive at the present offsets (one burst with one buffer), and
    # of the primitive after it
    def _replica_beats(self, after=0):
        views = self.views()
        buffers = self.buffers()
        verts = self.verts()
        beats = []
        if len(buffers) == 1:
            buffer = buffers[0]
            replica = verts * self.dwords(buffer)
            first = (self.base[buffer] + self.offset[buffer]) // 4 % 8 + after * len(views) * replica
            first %= 8
            for index in range(len(views)):
                beats.append((first + index * replica, first + (index + 1) * replica))
            return beats, True
        for index in range(len(views)):
            for buffer in buffers:
                replica = verts * self.dwords(buffer)
                start = ((self.base[buffer] + self.offset[buffer]) // 4 + (after * len(views) + index) * replica) % 8
                beats.append((index, (start + replica + 7) // 8))
        return beats, False

    # Term S: the latest restart of any enabled view's slice between the next primitive and the one after it,
    # while an outer view is enabled
    def slice_restart(self):
        views = self.views()
        buffers = self.buffers()
        verts = self.verts()
        beats = 2 if self.vtx16() else 1
        record = self.dwords(buffers[0])
        replica = verts * record
        if not any(view >= 2 for view in views):
            return 0
        now, single = self._replica_beats(0)
        then, _ = self._replica_beats(1)
        first = ((self.base[buffers[0]] + self.offset[buffers[0]]) // 4 + len(views) * replica) % 8

        def wait(align):
            return max(beats * min(verts - 1, max(0, 8 * k + 7 - align) // record) - k for k in range(6))

        restart = 0
        for index in range(len(views)):
            if single:
                through = (now[index][1] + 7) // 8
                ahead = then[index][0] // 8
            else:
                through = sum(count for position, count in now if position <= index)
                ahead = sum(count for position, count in then if position < index)
            restart = max(restart, through - ahead + 3 + beats + wait((first + index * replica) % 8))
        return restart

    # Terms L, T and X of the next primitive at the present offsets
    def admission_charge(self):
        views = self.views()
        buffers = self.buffers()
        verts = self.verts()
        beats = 2 if self.vtx16() else 1
        record = self.dwords(buffers[0])
        terms = self.admission_terms()
        outer = any(view >= 2 for view in views)

        def wait(align):
            return max(beats * min(verts - 1, max(0, 8 * k + 7 - align) // record) - k for k in range(6))

        # Lead of the lowest view, and of outer views in the first two lines of one buffer
        first = (self.base[buffers[0]] + self.offset[buffers[0]]) // 4 % 8
        lead = 14 + wait(first) + (4 if views[0] >= 2 else 3 if outer else 0)
        replica = verts * record
        if len(buffers) == 1:
            for index, view in enumerate(views[1:], 1):
                start = first + index * replica
                if view >= 2 and start < 8:
                    lead = max(lead, 18 + wait(start))
                elif view >= 2 and start < 16:
                    lead = max(lead, 17 + wait(start % 8))

        # W beats at the present offsets
        w_beats = 0
        offsets = {buffer: (self.base[buffer] + self.offset[buffer]) // 4 for buffer in buffers}
        bursts = [buffers[0]] if len(buffers) == 1 else [buffer for _ in views for buffer in buffers]
        for buffer in bursts:
            dwords = verts * self.dwords(buffer) * (len(views) if len(buffers) == 1 else 1)
            w_beats += (offsets[buffer] % 8 + dwords + 7) // 8
            offsets[buffer] += dwords

        # Charge
        charge = max(w_beats, terms["M"] + 5 + terms["G"], self.slice_restart())
        if outer and charge > w_beats:
            lead += 1

        # Excess of later vertices
        excess = 0
        if verts >= 2:
            excess = max(excess, (7 + record) // 8 - beats)
        if verts == 3:
            excess = max(excess, (7 + 2 * record) // 8 - 2 * beats)
        return {"B": self.beats_per_primitive(), "L": lead, "T": charge, "X": excess}

    def full_rate(self, w_beats, restart):
        """True when a primitive of w_beats W beats whose slices restart in restart cycles (term S) meets
        the full-rate rule of the specification."""
        terms = self.admission_terms()
        return w_beats >= 2 * terms["B"] and w_beats >= terms["M"] + 5 + terms["G"] and w_beats >= restart

    def slot(self, buffer, index):
        if index < 8:
            return self.map_lo[buffer] >> (4 * index) & 0xF
        return self.map_hi[buffer] >> (4 * (index - 8)) & 0xF

    # Register reads
    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return self.enable
        if address == REG_STATUS:
            return 1 | self.overflow << 4 | self.bresp_flag << 8 | self.sideband << 9
        if address == REG_CONFIG:
            return self.config
        if address == REG_BRESP_COUNT:
            return self.bresp_count
        if address == REG_PRIM_NEEDED_LO:
            self.captured_needed = self.prim_needed >> 32
            return self.prim_needed & 0xFFFFFFFF
        if address == REG_PRIM_NEEDED_HI:
            return self.captured_needed
        if address == REG_PRIM_WRITTEN_LO:
            self.captured_written = self.prim_written >> 32
            return self.prim_written & 0xFFFFFFFF
        if address == REG_PRIM_WRITTEN_HI:
            return self.captured_written
        if 0x040 <= address < 0x0C0:
            buffer = (address - 0x040) >> 5
            field = address & 0x1F
            if field == 0x00:
                return self.base[buffer] & 0xFFFFFFFC
            if field == 0x04:
                return self.base[buffer] >> 32 & 0xFF
            if field == 0x08:
                return self.size[buffer]
            if field == 0x0C:
                return self.offset[buffer]
            if field == 0x10:
                return self.layout[buffer]
            if field == 0x14:
                return self.map_lo[buffer]
            if field == 0x18:
                return self.map_hi[buffer]
            return None
        if 0x0C0 <= address < 0x0E0:
            view = (address - 0x0C0) >> 3
            if address & 4:
                return self.view_vpi[view]
            return self.view_offset[view]
        return None

    def mapped(self, address):
        if address & 3 or address > 0xFFF:
            return False
        if address <= REG_BRESP_COUNT or REG_PRIM_NEEDED_LO <= address <= REG_PRIM_WRITTEN_HI:
            return True
        if 0x040 <= address < 0x0C0:
            return (address & 0x1F) <= 0x18
        return 0x0C0 <= address < 0x0E0

    # Register writes, returned response is OKAY or ERROR
    def write(self, address, data, size=2):
        if size != 2 or address & 3 or not self.mapped(address):
            return "ERROR"
        if address in shaping_registers() and self.enable:
            return "ERROR"
        if address == REG_CTRL:
            self.enable = data & 1
        elif address == REG_STATUS:
            self.overflow &= ~(data >> 4) & 0xF
            if data >> 8 & 1:
                self.bresp_flag = 0
            if data >> 9 & 1:
                self.sideband = 0
        elif address == REG_CONFIG:
            self.config = data & CONFIG_MASK
        elif address == REG_BRESP_COUNT:
            self.bresp_count = data
        elif address == REG_PRIM_NEEDED_LO:
            self.prim_needed = self.prim_needed & ~0xFFFFFFFF | data
        elif address == REG_PRIM_NEEDED_HI:
            self.prim_needed = self.prim_needed & 0xFFFFFFFF | data << 32
        elif address == REG_PRIM_WRITTEN_LO:
            self.prim_written = self.prim_written & ~0xFFFFFFFF | data
        elif address == REG_PRIM_WRITTEN_HI:
            self.prim_written = self.prim_written & 0xFFFFFFFF | data << 32
        elif 0x040 <= address < 0x0C0:
            buffer = (address - 0x040) >> 5
            field = address & 0x1F
            if field == 0x00:
                self.base[buffer] = self.base[buffer] & ~0xFFFFFFFF | data & 0xFFFFFFFC
            elif field == 0x04:
                self.base[buffer] = self.base[buffer] & 0xFFFFFFFF | (data & 0xFF) << 32
            elif field == 0x08:
                self.size[buffer] = data & 0xFFFFFFFC
            elif field == 0x0C:
                self.offset[buffer] = data & 0xFFFFFFFC
            elif field == 0x10:
                self.layout[buffer] = data & 0xF
            elif field == 0x14:
                self.map_lo[buffer] = data
            elif field == 0x18:
                self.map_hi[buffer] = data
        elif 0x0C0 <= address < 0x0E0:
            view = (address - 0x0C0) >> 3
            if address & 4:
                self.view_vpi[view] = data & 0xF
            else:
                self.view_offset[view] = data
        return "OKAY"

    # Vertex copy of one view
    def vertex_copy(self, dwords, view):
        copy = list(dwords) + [0] * (16 - len(dwords))
        copy[0] = fma(self.view_offset[view], dwords[3], dwords[0])
        if self.config >> 16 & 1:
            copy[self.config >> 20 & 0xF] = self.view_vpi[view]
        if not self.vtx16():
            copy[8:] = [0] * 8
        return copy

    def record(self, copy, buffer):
        return [copy[self.slot(buffer, s)] for s in range(self.dwords(buffer))]

    # Input stream, framed by beat count
    def send(self, beats):
        """beats: list of (data dwords list of 8, sop, eop). Returns per-beat info."""
        info = []
        pending = []
        for beat in beats:
            pending.append(beat)
            if len(pending) == self.beats_per_primitive():
                info += self._primitive(pending)
                pending = []
        assert not pending, "input ends inside a primitive"
        return info

    def _primitive(self, beats):
        per_vertex = 2 if self.vtx16() else 1
        info = [{"prim_first": index == 0, "vtx_first": index % per_vertex == 0, "latency_w": None,
                 "w_beats": 0, "restart": 0} for index in range(len(beats))]

        # Sideband check
        for index, (_, sop, eop) in enumerate(beats):
            if sop != (index == 0) or eop != (index == len(beats) - 1):
                self.sideband = 1

        views = self.views()
        buffers = self.buffers()
        verts = self.verts()
        if not views or not buffers:
            self.prim_needed = self.prim_needed + 1 & (1 << 64) - 1
            self.prim_written = self.prim_written + 1 & (1 << 64) - 1
            return info

        # Room check
        lacking = 0
        for buffer in buffers:
            need = len(views) * verts * self.dwords(buffer) * 4
            if self.offset[buffer] + need > self.size[buffer]:
                lacking |= 1 << buffer
        self.prim_needed = self.prim_needed + 1 & (1 << 64) - 1
        if lacking:
            self.overflow |= lacking
            return info
        self.prim_written = self.prim_written + 1 & (1 << 64) - 1

        # Vertex copies
        vertices = []
        for vertex in range(verts):
            dwords = []
            for part in range(per_vertex):
                dwords += beats[vertex * per_vertex + part][0]
            vertices.append(dwords)
        copies = {view: [self.vertex_copy(v, view) for v in vertices] for view in views}

        # Replicas tagged with the vertex, and whether the latency bound times them (lowest view, first
        # buffer)
        def replica(view, buffer):
            timed = view == views[0] and buffer == buffers[0]
            data = []
            for vertex, copy in enumerate(copies[view]):
                data += [(d, vertex, timed) for d in self.record(copy, buffer)]
            return data

        first_w = {}
        w_start = len(self.w)
        info[0]["restart"] = self.slice_restart()
        if len(buffers) == 1:
            buffer = buffers[0]
            data = []
            for view in views:
                data += replica(view, buffer)
            self._burst(self.base[buffer] + self.offset[buffer], data, first_w)
            self.offset[buffer] += len(data) * 4
        else:
            for view in views:
                for buffer in buffers:
                    data = replica(view, buffer)
                    self._burst(self.base[buffer] + self.offset[buffer], data, first_w)
                    self.offset[buffer] += len(data) * 4

        for vertex in range(verts):
            if vertex in first_w:
                info[vertex * per_vertex]["latency_w"] = first_w[vertex]
        info[0]["w_beats"] = len(self.w) - w_start
        return info

    # AW and W of one burst, split at 4 KB
    def _burst(self, address, data, first_w):
        end = address + 4 * len(data)
        start = address
        while start < end:
            stop = min(end, (start // PAGE_BYTES + 1) * PAGE_BYTES)
            first_line = start // LINE_BYTES
            last_line = (stop - 1) // LINE_BYTES
            self.aw.append((start, last_line - first_line))
            error = self.bresp_period and self.bursts_since_reset % self.bresp_period == self.bresp_period - 1
            if error:
                self.bresp_count = self.bresp_count + 1 & 0xFFFFFFFF
                self.bresp_flag = 1
            self.bursts_since_reset += 1
            for line in range(first_line, last_line + 1):
                word = 0
                strobes = 0
                line_bytes = self.memory.setdefault(line, bytearray(LINE_BYTES))
                for lane in range(8):
                    byte_address = line * LINE_BYTES + 4 * lane
                    if start <= byte_address < stop:
                        value, vertex, timed = data[(byte_address - address) // 4]
                        word |= value << (32 * lane)
                        strobes |= 0xF << (4 * lane)
                        line_bytes[4 * lane:4 * lane + 4] = value.to_bytes(4, "little")
                        if timed and vertex not in first_w:
                            first_w[vertex] = len(self.w)
                self.w.append((word, strobes, line == last_line))
            start = stop

    def memory_image(self):
        return [(line * LINE_BYTES, int.from_bytes(self.memory[line], "little"))
                for line in sorted(self.memory)]


def admission_cycles(charges, limit=24, port_limit=7):
    """First beats of up to three primitives offered in every cycle from idle with AXI always ready, in
    cycles after the first one's, from the terms of admission_charge(). Each comes with True where the
    cycle is exact and False where it is only the earliest. The scheduler's hold of w_busy behind a
    waiting primitive is not seen at the ports and can only delay a primitive. It acts from the third
    cycle after the second primitive's first beat, so the third primitive's cycle is exact only when it
    comes before then."""
    assert 1 <= len(charges) <= 3
    beats = charges[0]["B"]
    w_busy = 0
    port_busy = 0
    charged = {}
    starts = []
    primitive = 0
    index = 0
    ready = True
    cycle = 0
    while primitive < len(charges):
        # Accept a beat where ready
        accepted = ready
        if accepted:
            if index == 0:
                starts.append(cycle)
                charged[cycle + 1] = charges[primitive]
            index += 1
            if index == beats:
                primitive += 1
                index = 0

        # Decrement, then add a primitive charged in this cycle
        w_busy -= w_busy > 0
        port_busy -= port_busy > 0
        if cycle in charged:
            term = charged.pop(cycle)
            w_busy = max(w_busy, term["L"]) + term["T"]
            port_busy += 2 * beats
        cycle += 1

        # Ready of the next cycle
        if index != 0:
            ready = True
        elif accepted and beats == 1:
            ready = False
        elif primitive < len(charges):
            ready = w_busy <= limit - charges[primitive]["X"] and port_busy <= port_limit
    exact = [True] * len(starts)
    if len(starts) == 3:
        exact[2] = starts[2] <= starts[1] + 2
    return [(start - starts[0], known) for start, known in zip(starts, exact)]
