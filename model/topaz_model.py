MASK32 = 0xFFFFFFFF
N_PE_DEFAULT = 2

# instruction kinds
ILLEGAL, ALU, MUL, LOAD, STORE = range(5)

# alu operations
ADD, SUB, SLL, SLT, SLTU, XOR, SRL, SRA, OR, AND, CONST = range(11)

# error flags
ILLEGAL_FLAG = 1 << 0
SLOT1_SCRATCH = 1 << 1
SCRATCH_BUSY = 1 << 2
BAD_ACCESS = 1 << 3
LONG_LINE = 1 << 4
SHORT_LINE = 1 << 5
EARLY_SOF = 1 << 6
NO_SOF = 1 << 7
ERROR_BITS = 0xFF

# element address map
WINDOW_BASE = 0x400
PIXEL_BASE = 0x480
RESULT_BASE = 0x4C0

# tile register words
CTRL, STATUS, ERROR, MODE, WIDTH, HEIGHT = range(6)
PIXEL_START, PIXEL_LENGTH, FRAME_START, FRAME_LENGTH, INFO = range(6, 11)

# cluster addresses
ID_ADDRESS = 0x0000
CROSS_STATUS_ADDRESS = 0x0004
ROUTE_BASE = 0x0100
IRQ_STATUS_ADDRESS = 0x0140
IRQ_MASK_ADDRESS = 0x0144
COUNT_BASE = 0x0200
TILE_BASE = 0x4000
TILE_STRIDE = 0x2000
ID_VALUE = 0x544F5041
TILES = 6
SINKS = 9
IRQ_BITS = 0x3F3F3F


class ModelError(Exception):
    """The stimulus leaves the specified behaviour, or the model cannot predict it."""


def signed32(value):
    return value - (1 << 32) if value & 0x80000000 else value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def tile_address(tile, word):
    return TILE_BASE + TILE_STRIDE * tile + 4 * word


def route_address(sink):
    return ROUTE_BASE + 4 * sink


def count_address(tile, counter):
    return COUNT_BASE + 0x20 * tile + 4 * counter


def program_address(tile, bundle, high):
    return tile_address(tile, 0x200 + 2 * bundle + (1 if high else 0))


def scratch_address(tile, element, word):
    return tile_address(tile, 0x400 + 0x100 * element + word)


# decoding

class Instruction:
    __slots__ = ("word", "kind", "op", "rd", "rs1", "rs2", "imm", "width", "signed", "reads")

    def __init__(self, word, kind, op=ADD, rd=0, rs1=0, rs2=-1, imm=0, width=4, is_signed=False):
        self.word = word
        self.kind = kind
        self.op = op
        self.rd = rd
        self.rs1 = rs1
        self.rs2 = rs2
        self.imm = imm
        self.width = width
        self.signed = is_signed
        reads = []
        if kind != ILLEGAL and op != CONST:
            reads.append(rs1)
            if rs2 >= 0:
                reads.append(rs2)
        self.reads = tuple(r for r in reads if r)

    @property
    def writes(self):
        if self.kind in (ALU, MUL, LOAD) and self.rd:
            return self.rd
        return 0

    @property
    def is_memory(self):
        return self.kind in (LOAD, STORE)

    def __repr__(self):
        return f"Instruction({self.word:#010x}, kind={self.kind})"


OP_FUNCTIONS = {
    (0x00, 0): ADD, (0x20, 0): SUB, (0x00, 1): SLL, (0x00, 2): SLT, (0x00, 3): SLTU,
    (0x00, 4): XOR, (0x00, 5): SRL, (0x20, 5): SRA, (0x00, 6): OR, (0x00, 7): AND,
}
IMM_FUNCTIONS = {0: ADD, 2: SLT, 3: SLTU, 4: XOR, 6: OR, 7: AND}
LOAD_FUNCTIONS = {0: (1, True), 1: (2, True), 2: (4, False), 4: (1, False), 5: (2, False)}
STORE_WIDTHS = {0: 1, 1: 2, 2: 4}


def decode(word, pc):
    """Decode one slot. pc is the byte address of the slot (8 b or 8 b + 4)."""
    word &= MASK32
    opcode = word & 0x7F
    rd = (word >> 7) & 31
    funct3 = (word >> 12) & 7
    rs1 = (word >> 15) & 31
    rs2 = (word >> 20) & 31
    funct7 = word >> 25
    i_imm = sign_extend(word >> 20, 12)
    s_imm = sign_extend(((word >> 25) << 5) | rd, 12)
    illegal = Instruction(word, ILLEGAL)

    if opcode in (0x37, 0x17):
        if rd > 15:
            return illegal
        value = word & 0xFFFFF000
        if opcode == 0x17:
            value = (value + pc) & MASK32
        return Instruction(word, ALU, CONST, rd, imm=value)

    if opcode == 0x13:
        if rd > 15 or rs1 > 15:
            return illegal
        if funct3 == 1:
            if funct7 != 0x00:
                return illegal
            return Instruction(word, ALU, SLL, rd, rs1, imm=rs2)
        if funct3 == 5:
            if funct7 not in (0x00, 0x20):
                return illegal
            return Instruction(word, ALU, SRA if funct7 else SRL, rd, rs1, imm=rs2)
        return Instruction(word, ALU, IMM_FUNCTIONS[funct3], rd, rs1, imm=i_imm & MASK32)

    if opcode == 0x33:
        if rd > 15 or rs1 > 15 or rs2 > 15:
            return illegal
        if funct7 == 0x01:
            if funct3 != 0:
                return illegal
            return Instruction(word, MUL, ADD, rd, rs1, rs2)
        op = OP_FUNCTIONS.get((funct7, funct3))
        if op is None:
            return illegal
        return Instruction(word, ALU, op, rd, rs1, rs2)

    if opcode == 0x03:
        if rd > 15 or rs1 > 15 or funct3 not in LOAD_FUNCTIONS:
            return illegal
        width, is_signed = LOAD_FUNCTIONS[funct3]
        return Instruction(word, LOAD, ADD, rd, rs1, imm=i_imm, width=width, is_signed=is_signed)

    if opcode == 0x23:
        if rs1 > 15 or rs2 > 15 or funct3 not in STORE_WIDTHS:
            return illegal
        return Instruction(word, STORE, ADD, 0, rs1, rs2, imm=s_imm, width=STORE_WIDTHS[funct3])

    return illegal


def decode_bundle(bundle, address):
    address &= 0xFF
    return (decode(bundle & MASK32, 8 * address), decode(bundle >> 32, 8 * address + 4))


def alu(op, a, b):
    if op == ADD:
        return (a + b) & MASK32
    if op == SUB:
        return (a - b) & MASK32
    if op == SLL:
        return (a << (b & 31)) & MASK32
    if op == SLT:
        return int(signed32(a) < signed32(b))
    if op == SLTU:
        return int(a < b)
    if op == XOR:
        return a ^ b
    if op == SRL:
        return a >> (b & 31)
    if op == SRA:
        return (signed32(a) >> (b & 31)) & MASK32
    if op == OR:
        return a | b
    if op == AND:
        return a & b
    return b


# element address map

SCRATCH, WINDOW, PIXEL, RESULT, UNMAPPED = range(5)


def region(address):
    if address < 0x400:
        return SCRATCH
    if address < 0x464:
        return WINDOW
    if 0x480 <= address < 0x494:
        return PIXEL
    if 0x4C0 <= address < 0x4CC:
        return RESULT
    return UNMAPPED


def access_flags(is_store, width, address, slot, busy):
    """Error flags of one load or store; the access is performed when this is 0."""
    area = region(address)
    flags = 0
    if address % width or area == UNMAPPED:
        flags |= BAD_ACCESS
    if area == SCRATCH:
        if slot:
            flags |= SLOT1_SCRATCH
        elif busy:
            flags |= SCRATCH_BUSY
    elif area in (WINDOW, PIXEL):
        if is_store:
            flags |= BAD_ACCESS
    elif area == RESULT:
        if not is_store or width != 4:
            flags |= BAD_ACCESS
    return flags


def extract(word, address, width, is_signed):
    shift = 8 * (address & 3)
    value = (word >> shift) & ((1 << (8 * width)) - 1)
    if is_signed:
        value = sign_extend(value, 8 * width) & MASK32
    return value


# element

class Element:
    """Architectural state of one processing element."""

    def __init__(self, index):
        self.index = index
        self.regs = [0] * 16
        self.pending = []
        self.scratch = [None] * 256
        self.busy_time = None
        self.last_time = -4

    def commit(self, time):
        keep = []
        for entry in self.pending:
            if entry[0] <= time:
                self.regs[entry[1]] = entry[2]
            else:
                keep.append(entry)
        self.pending = keep


class Iteration:
    """Inputs of one kernel iteration on one element."""

    __slots__ = ("window", "pixel", "frame", "dummy")

    def __init__(self, window, pixel, frame, dummy=False):
        self.window = window
        self.pixel = pixel
        self.frame = frame
        self.dummy = dummy


class Tile:
    """One tile: registers, memories, input repair and kernel execution."""

    def __init__(self, n_pe=N_PE_DEFAULT, back_to_back=False):
        if not 1 <= n_pe <= 3:
            raise ValueError("N_PE is 1 to 3")
        self.n_pe = n_pe
        self.back_to_back = back_to_back
        self.registers = [0] * 11
        self.registers[STATUS] = 1
        self.registers[WIDTH] = 3
        self.registers[HEIGHT] = 3
        self.registers[PIXEL_LENGTH] = 4
        self.registers[INFO] = n_pe
        self.program = [None] * 256
        self.held_low = None
        self.elements = [Element(e) for e in range(n_pe)]
        self.error = 0
        self.hazards = []
        self.stale_reads = set()
        self.bundles_issued = 0
        self.events = {"frames": 0, "errors": 0, "no_sof_runs": 0}
        self.reset_input()

    # configuration

    @property
    def stopped(self):
        return bool(self.registers[STATUS] & 1)

    @property
    def enabled(self):
        return bool(self.registers[CTRL] & 1)

    @property
    def width(self):
        return self.registers[WIDTH]

    @property
    def height(self):
        return self.registers[HEIGHT]

    @property
    def window5(self):
        return bool(self.registers[MODE] & 1)

    def kernel(self, start, length):
        bundles = []
        for offset in range(length):
            address = (start + offset) & 0xFF
            if self.program[address] is None:
                raise ModelError(f"kernel reaches unwritten bundle {address}")
            bundles.append(decode_bundle(self.program[address], address))
        return bundles

    # input repair

    def reset_input(self):
        self.state = "idle"
        self.frame = None
        self.x = 0
        self.y = 0
        self.dropping_no_sof = False

    def new_frame(self):
        self.frame = [[0] * self.width for _ in range(self.height)]
        self.x = 0
        self.y = 0
        self.state = "frame"

    def set_error(self, flags):
        if flags:
            self.error |= flags
            self.events["errors"] += 1

    def take(self, sample, sof, eol):
        """Take one input sample; return a completed frame or None."""
        completed = None
        if sof:
            self.dropping_no_sof = False
            if self.state == "frame" or (self.state == "drop" and self.y < self.height):
                self.set_error(EARLY_SOF)
                completed = self.frame
            self.new_frame()
        elif self.state == "idle":
            if not self.dropping_no_sof:
                self.events["no_sof_runs"] += 1
                self.set_error(NO_SOF)
            self.dropping_no_sof = True
            return None
        elif self.state == "drop":
            if eol:
                self.state = "frame" if self.y < self.height else "idle"
                self.x = 0
            return None

        self.frame[self.y][self.x] = sample & 0xFFF
        if eol and self.x < self.width - 1:
            self.set_error(SHORT_LINE)
            end, next_state = True, "frame"
        elif self.x == self.width - 1 and not eol:
            self.set_error(LONG_LINE)
            end, next_state = True, "drop"
        else:
            end, next_state = self.x == self.width - 1, "frame"

        if not end:
            self.x += 1
            return completed
        self.x = 0
        self.y += 1
        self.state = next_state
        if self.y == self.height:
            finished = self.frame
            if next_state == "frame":
                self.state = "idle"
            if completed is not None:
                raise ModelError("two frames completed by one sample")
            return finished
        return completed

    # window

    def window(self, frame, x, y):
        width, height = self.width, self.height
        five = self.window5
        words = []
        for dy in range(-2, 3):
            row_index = y + dy
            if row_index < 0:
                row_index = -row_index
            elif row_index >= height:
                row_index = 2 * (height - 1) - row_index
            row = frame[row_index]
            for dx in range(-2, 3):
                if not five and (dx in (-2, 2) or dy in (-2, 2)):
                    words.append(0)
                    continue
                column = x + dx
                if column > width + 1:
                    words.append(0)
                    continue
                if column < 0:
                    column = -column
                elif column >= width:
                    column = 2 * (width - 1) - column
                words.append(row[column])
        return words

    # kernel execution

    def hazard(self, text):
        if len(self.hazards) < 50:
            self.hazards.append(text)

    def run_iteration(self, bundles, inputs):
        """Run one kernel iteration on every element; return OUT0 to OUT2 of each."""
        results = []
        for element, iteration in zip(self.elements, inputs):
            results.append(self.run_element(element, bundles, iteration))
        return results

    def run_element(self, element, bundles, iteration):
        gap = 0 if self.back_to_back else 1
        start = element.last_time + 1 + gap
        late = {entry[1] for entry in element.pending if entry[0] > element.last_time + 1}
        wrap_busy = element.busy_time == element.last_time + 1
        window = iteration.window
        pixel = iteration.pixel
        scratch = element.scratch
        regs = element.regs
        out = [0, 0, 0]
        time = start

        # a dummy pixel past the line's end runs its bundles as NOPs
        if iteration.dummy:
            for _ in bundles:
                if element.pending:
                    element.commit(time)
                time += 1
            element.last_time = time - 1
            return tuple(out)

        for index, slots in enumerate(bundles):
            if element.pending:
                element.commit(time)
            pending_regs = {entry[1] for entry in element.pending}
            writes = []
            bundle_flags = 0
            busy = element.busy_time == time
            set_busy = False

            for slot, instruction in enumerate(slots):
                kind = instruction.kind
                if kind == ILLEGAL:
                    bundle_flags |= ILLEGAL_FLAG
                    continue
                for r in instruction.reads:
                    if index == 0 and r in late:
                        self.hazard(f"bundle 0 reads x{r}, written by a load or MUL in the "
                                    "last bundle of the previous iteration")
                    if r in pending_regs:
                        self.stale_reads.add((index, slot, r))
                a = regs[instruction.rs1]

                if kind == ALU:
                    b = instruction.imm if instruction.rs2 < 0 else regs[instruction.rs2]
                    writes.append((time + 1, instruction.rd, alu(instruction.op, a, b)))
                    continue
                if kind == MUL:
                    product = (a * regs[instruction.rs2]) & MASK32
                    writes.append((time + 2, instruction.rd, product))
                    continue

                address = (a + instruction.imm) & 0x7FF
                is_store = kind == STORE
                width = instruction.width
                area = region(address)
                if slot == 0 and area == SCRATCH and index == 0 and wrap_busy:
                    self.hazard("bundle 0 accesses the scratchpad after an SB or SH in the "
                                "last bundle of the previous iteration")
                flags = access_flags(is_store, width, address, slot, busy)
                if flags:
                    bundle_flags |= flags
                    continue

                if is_store:
                    data = regs[instruction.rs2]
                    if area == RESULT:
                        out[(address - RESULT_BASE) >> 2] = data & 0xFFF
                        continue
                    word_index = address >> 2
                    if width == 4:
                        scratch[word_index] = data
                        continue
                    old = scratch[word_index]
                    if old is None:
                        raise ModelError("SB or SH merges into an unwritten scratchpad word "
                                         f"{word_index} of element {element.index}")
                    shift = 8 * (address & 3)
                    mask = ((1 << (8 * width)) - 1) << shift
                    scratch[word_index] = (old & ~mask) | ((data << shift) & mask)
                    set_busy = True
                    continue

                if area == SCRATCH:
                    word = scratch[address >> 2]
                    if word is None:
                        raise ModelError("load from an unwritten scratchpad word "
                                         f"{address >> 2} of element {element.index}")
                elif area == WINDOW:
                    word = 0 if iteration.frame else window[(address - WINDOW_BASE) >> 2]
                else:
                    word = pixel[(address - PIXEL_BASE) >> 2]
                value = extract(word, address, width, instruction.signed)
                writes.append((time + 2, instruction.rd, value))

            # slot 1 wins
            if len(writes) == 2 and writes[0][1] == writes[1][1]:
                writes.pop(0)
            for entry in writes:
                if entry[1]:
                    element.pending.append(entry)
            if set_busy:
                element.busy_time = time + 1
            if bundle_flags:
                self.set_error(bundle_flags)
            time += 1

        element.last_time = time - 1
        return tuple(out)

    def run_frame(self, frame):
        """Run the pixel kernel over one repaired frame, then the frame kernel."""
        width, height, n_pe = self.width, self.height, self.n_pe
        pixel_kernel = self.kernel(self.registers[PIXEL_START], self.registers[PIXEL_LENGTH])
        groups = -(-width // n_pe)
        pixels = []
        for y in range(height):
            for group in range(groups):
                inputs = []
                for e in range(n_pe):
                    x = n_pe * group + e
                    window = self.window(frame, x, y)
                    inputs.append(Iteration(window, (x, y, e, width, height), False, x >= width))
                results = self.run_iteration(pixel_kernel, inputs)
                for e, result in enumerate(results):
                    x = n_pe * group + e
                    if x < width:
                        pixels.append((result, y == 0 and x == 0, x == width - 1))
        self.bundles_issued += groups * height * len(pixel_kernel)

        if self.registers[FRAME_LENGTH]:
            frame_kernel = self.kernel(self.registers[FRAME_START], self.registers[FRAME_LENGTH])
            zeros = [0] * 25
            inputs = [Iteration(zeros, (0, height, e, width, height), True) for e in range(n_pe)]
            self.run_iteration(frame_kernel, inputs)
            self.bundles_issued += len(frame_kernel)
        self.events["frames"] += 1
        return pixels

    def run(self, samples):
        """Process an input stream of (sample, sof, eol); return the output pixels.

        Every output pixel is ((out0, out1, out2), sof, eol). The stream must end
        between frames, otherwise the tile would wait for the rest of the frame.
        """
        if not self.enabled or self.stopped:
            if samples:
                raise ModelError("a stopped tile is offered samples, its input stalls")
            return []
        output = []
        for sample, sof, eol in samples:
            frame = self.take(sample, sof, eol)
            if frame is not None:
                output.extend(self.run_frame(frame))
        if self.inside_frame:
            raise ModelError("the input ends inside a frame")
        return output

    @property
    def inside_frame(self):
        return self.state == "frame" or (self.state == "drop" and self.y < self.height)


# cluster

class Cluster:
    """Register map, stream switch and six tiles, seen from the AHB-Lite port."""

    def __init__(self, n_pe=N_PE_DEFAULT, back_to_back=False):
        self.n_pe = n_pe
        self.tiles = [Tile(n_pe, back_to_back) for _ in range(TILES)]
        self.route = [0] * SINKS
        self.irq_status = 0
        self.irq_mask = 0
        self.counters = [[0] * 6 for _ in range(TILES)]
        self.ran = set()

    # register access

    def access(self, write, address, data=0):
        """Return (okay, read data) of one 32-bit access."""
        data &= MASK32
        if address & 3 or not 0 <= address <= 0xFFFF:
            return False, 0
        if address == ID_ADDRESS:
            return (False, 0) if write else (True, ID_VALUE)
        if address == CROSS_STATUS_ADDRESS:
            return (False, 0) if write else (True, 0)
        if ROUTE_BASE <= address < ROUTE_BASE + 4 * SINKS:
            return self.route_access(write, (address - ROUTE_BASE) >> 2, data)
        if address == IRQ_STATUS_ADDRESS:
            if write:
                self.irq_status &= ~data
            return True, 0 if write else self.irq_status
        if address == IRQ_MASK_ADDRESS:
            if write:
                self.irq_mask = data & IRQ_BITS
            return True, 0 if write else self.irq_mask
        if COUNT_BASE <= address < COUNT_BASE + 0x20 * TILES:
            tile, counter = divmod(address - COUNT_BASE, 0x20)
            counter >>= 2
            if counter > 5:
                return False, 0
            if write:
                self.counters[tile][counter] = 0
                return True, 0
            if counter in (2, 3, 5) and tile in self.ran:
                raise ModelError(f"counter {counter} of tile {tile} depends on timing")
            return True, self.counters[tile][counter]
        if address >= TILE_BASE:
            tile, offset = divmod(address - TILE_BASE, TILE_STRIDE)
            return self.tile_access(tile, write, offset >> 2, data)
        return False, 0

    def route_access(self, write, sink, data):
        if not write:
            return True, self.route[sink]
        if data > 19:
            return False, 0
        if sink < TILES:
            if not self.tiles[sink].stopped:
                return False, 0
        elif not all(tile.stopped for tile in self.tiles):
            return False, 0
        self.route[sink] = data
        return True, 0

    def tile_access(self, index, write, word, data):
        tile = self.tiles[index]
        registers = tile.registers
        if word <= INFO:
            if not write:
                if word == ERROR:
                    return True, tile.error
                return True, registers[word]
            if word == CTRL:
                if data & 2:
                    self.stop(index)
                    return True, 0
                registers[CTRL] = data & 1
                if data & 1:
                    registers[STATUS] = 0
                elif not tile.inside_frame:
                    self.stop(index)
                else:
                    raise ModelError("ENABLE cleared inside a frame; the model has no timing")
                return True, 0
            if word == ERROR:
                tile.error &= ~data & ERROR_BITS
                return True, 0
            if word in (STATUS, INFO) or not tile.stopped:
                return False, 0
            limits = {MODE: (0, 1), WIDTH: (3, 2560), HEIGHT: (3, 65535), PIXEL_START: (0, 255),
                      PIXEL_LENGTH: (4, 256), FRAME_START: (0, 255), FRAME_LENGTH: (0, 256)}
            low, high = limits[word]
            if not low <= data <= high or (word == FRAME_LENGTH and 1 <= data <= 3):
                return False, 0
            registers[word] = data
            return True, 0
        if 0x200 <= word < 0x400:
            if not tile.stopped:
                return False, 0
            bundle, high = divmod(word - 0x200, 2)
            if not write:
                stored = tile.program[bundle]
                if stored is None:
                    raise ModelError(f"read of unwritten program bundle {bundle}")
                return True, (stored >> 32) if high else stored & MASK32
            if high:
                if tile.held_low is None:
                    raise ModelError("high half written with no low half held")
                tile.program[bundle] = data << 32 | tile.held_low
            else:
                tile.held_low = data
            return True, 0
        element, offset = divmod(word - 0x400, 0x100)
        if 0 <= element < tile.n_pe:
            if not tile.stopped:
                return False, 0
            scratch = tile.elements[element].scratch
            if write:
                scratch[offset] = data
                return True, 0
            if scratch[offset] is None:
                raise ModelError(f"read of unwritten scratchpad word {offset}")
            return True, scratch[offset]
        return False, 0

    def stop(self, index):
        tile = self.tiles[index]
        tile.registers[CTRL] = 0
        if not tile.stopped:
            tile.registers[STATUS] = 1
            self.irq_status |= 1 << (16 + index)
        tile.reset_input()

    # stream switch

    def run(self, samples):
        """Send an input stream through the routed tiles; return the output transfers.

        samples holds (sample, sof, eol). Every output transfer is
        ((plane0, plane1, plane2), tuser, tlast).
        """
        streams = {}
        busy = set()

        def source(value):
            if value == 1:
                return [(s & 0xFFF, sof, eol) for s, sof, eol in samples]
            tile, plane = divmod(value - 2, 3)
            return [(data[plane], sof, eol) for data, sof, eol in tile_output(tile)]

        def tile_output(index):
            if index in streams:
                return streams[index]
            if index in busy:
                raise ModelError("the routing contains a loop")
            busy.add(index)
            tile = self.tiles[index]
            if tile.enabled:
                self.ran.add(index)
            stream = source(self.route[index]) if self.route[index] else []
            if stream and not tile.enabled:
                raise ModelError(f"tile {index} is routed but stopped, the stream stalls")
            before = tile.events["frames"], tile.events["errors"]
            output = tile.run(stream)
            self.counters[index][0] += len(stream)
            self.counters[index][1] += len(output)
            self.counters[index][4] += tile.events["frames"] - before[0]
            if tile.events["frames"] > before[0]:
                self.irq_status |= 1 << index
            if tile.events["errors"] > before[1]:
                self.irq_status |= 1 << (8 + index)
            streams[index] = output
            return output

        if samples and 1 not in self.route:
            raise ModelError("no sink takes the stream input, s_axis_tready stays low")
        for index in range(TILES):
            tile_output(index)

        planes = [source(value) if value else None for value in self.route[TILES:]]
        routed = [plane for plane in planes if plane is not None]
        if not routed:
            return []
        length = len(routed[0])
        if any(len(plane) != length for plane in routed):
            raise ModelError("joined planes carry different numbers of pixels")
        first = routed[0]
        transfers = []
        for index in range(length):
            data = tuple(plane[index][0] if plane is not None else 0 for plane in planes)
            transfers.append((data, first[index][1], first[index][2]))
        return transfers

    @property
    def hazards(self):
        found = []
        for index, tile in enumerate(self.tiles):
            found.extend(f"tile {index}: {text}" for text in tile.hazards)
        return found
