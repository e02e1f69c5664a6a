import math

CELLS = 16
FRAME_CYCLES = 32
LAUNCH_LATENCY = 12

MASK16 = 0xFFFF
MASK20 = 0xFFFFF
MASK24 = 0xFFFFFF
LU_LIMIT = (1 << 21) - 1
DECISION_STAGES = 4

FIELD_CENTRE = (0x80000, 0x80000, 0x8000)
AXIS_WIDTHS = (20, 20, 16)

# round(256 * t / (1 - t)) with t = sqrt(i / 32), capped at 0xFFFF
F = [
    0, 55, 85, 113, 140, 167, 196, 225,
    256, 289, 325, 363, 404, 450, 500, 556,
    618, 688, 768, 860, 966, 1092, 1242, 1426,
    1655, 1949, 2340, 2887, 3708, 5074, 7806, 15999,
]

# REGISTER MAP

ADDR_ACCEL = 0x10
ADDR_JERK_SHIFT = 0x11
ADDR_JUNCTION = 0x12
ADDR_CREEP = 0x13
ADDR_SPACING_LO = 0x14
ADDR_SPACING_HI = 0x15
ADDR_SPEED = 0x20
ADDR_GRID_POINTS = 0x30
ADDR_GRID_SHIFT = 0x31
ADDR_GRID_INDEX = 0x32
ADDR_GRID_DX = 0x33
ADDR_GRID_DY = 0x34
ADDR_GRID_DZ = 0x35


def saturate24(value):
    return min(value, MASK24)


def to_signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def clamp(value, low, high):
    return max(low, min(value, high))


# CONFIGURATION

class Config:
    def __init__(self, accel=0x0100, jerk_shift=8, junction=0x0100,
                 creep=0x0100, spacing=0x00100000, speed=None,
                 grid_points=43, grid_shift=15):
        self.accel = accel & MASK16
        self.jerk_shift = jerk_shift & 0xF
        self.junction = junction & MASK16
        self.creep = creep & MASK16
        self.spacing = spacing & 0xFFFFFFFF
        self.speed = list(speed) if speed else [0x1000] * 16
        self.grid_points = clamp(grid_points & 0x3F, 3, 43)
        self.grid_shift = clamp(grid_shift & 0x1F, 14, 19)

    @property
    def amax(self):
        # Rounded down to a multiple of 2^k, so that a jerk ramp between 0 and
        # amax takes exactly 2^k cycles.
        full = self.accel << 8
        if full >> self.jerk_shift:
            return (full >> self.jerk_shift) << self.jerk_shift
        return full

    @property
    def jerk(self):
        return max(self.amax >> self.jerk_shift, 1)

    @property
    def pulse_velocity(self):
        return self.spacing // 12

    def writes(self):
        words = [
            (ADDR_ACCEL, self.accel),
            (ADDR_JERK_SHIFT, self.jerk_shift),
            (ADDR_JUNCTION, self.junction),
            (ADDR_CREEP, self.creep),
            (ADDR_SPACING_LO, self.spacing & MASK16),
            (ADDR_SPACING_HI, self.spacing >> 16),
        ]
        words += [(ADDR_SPEED + index, value & MASK16)
                  for index, value in enumerate(self.speed)]
        words += [(ADDR_GRID_POINTS, self.grid_points),
                  (ADDR_GRID_SHIFT, self.grid_shift)]
        return words


def unserved(config, address, value):
    """True if a planning write of value would leave a value that the motion
    pipeline cannot serve; the chip refuses it and sets CFG_REFUSED."""
    value &= MASK16
    if address == ADDR_SPACING_LO:
        return (config.spacing & 0xFFFF0000) | value < 12
    if address == ADDR_SPACING_HI:
        return (value << 16) | (config.spacing & MASK16) < 12
    if address == ADDR_ACCEL or ADDR_SPEED <= address < ADDR_SPEED + 16:
        return value == 0
    return False


def planning_write(config, address, value):
    """Applies a planning write made while the pipeline is idle, as the
    register file does. Returns False for a refused write."""
    if unserved(config, address, value):
        return False
    value &= MASK16
    if address == ADDR_ACCEL:
        config.accel = value
    elif address == ADDR_JERK_SHIFT:
        config.jerk_shift = value & 0xF
    elif address == ADDR_JUNCTION:
        config.junction = value
    elif address == ADDR_CREEP:
        config.creep = value
    elif address == ADDR_SPACING_LO:
        config.spacing = (config.spacing & 0xFFFF0000) | value
    elif address == ADDR_SPACING_HI:
        config.spacing = (value << 16) | (config.spacing & MASK16)
    elif ADDR_SPEED <= address < ADDR_SPEED + 16:
        config.speed[address - ADDR_SPEED] = value
    elif address == ADDR_GRID_POINTS:
        config.grid_points = clamp(value & 0x3F, 3, 43)
    elif address == ADDR_GRID_SHIFT:
        config.grid_shift = clamp(value & 0x1F, 14, 19)
    return True


# FIELD CORRECTION

class Grid:
    def __init__(self, points, shift, corrections):
        self.points = clamp(points, 3, 43)
        self.shift = clamp(shift, 14, 19)
        self.corrections = {}
        for gy in range(self.points):
            for gx in range(self.points):
                dx, dy, dz = corrections(gx, gy)
                self.corrections[gx, gy] = (to_signed16(dx), to_signed16(dy),
                                            to_signed16(dz))

    def ordered(self):
        return [(gx, gy, self.corrections[gx, gy])
                for gy in range(self.points) for gx in range(self.points)]

    def writes(self):
        words = [(ADDR_GRID_POINTS, self.points),
                 (ADDR_GRID_SHIFT, self.shift),
                 (ADDR_GRID_INDEX, 0)]
        for _, _, (dx, dy, dz) in self.ordered():
            words += [(ADDR_GRID_DX, dx & MASK16),
                      (ADDR_GRID_DY, dy & MASK16),
                      (ADDR_GRID_DZ, dz & MASK16)]
        return words

    def cell_and_weight(self, coordinate):
        cell = min(coordinate >> self.shift, self.points - 2)
        offset = min(coordinate - (cell << self.shift), 1 << self.shift)
        # A pitch above 2^16 units turns the scaling into a right shift
        if self.shift <= 16:
            weight = offset << (16 - self.shift)
        else:
            weight = offset >> (self.shift - 16)
        return cell, weight

    def correction(self, x, y):
        ix, fx = self.cell_and_weight(x)
        iy, fy = self.cell_and_weight(y)
        c00 = self.corrections[ix, iy]
        c10 = self.corrections[ix + 1, iy]
        c01 = self.corrections[ix, iy + 1]
        c11 = self.corrections[ix + 1, iy + 1]
        result = []
        for axis in range(3):
            top = (c00[axis] * (65536 - fx) + c10[axis] * fx) >> 16
            bottom = (c01[axis] * (65536 - fx) + c11[axis] * fx) >> 16
            result.append((top * (65536 - fy) + bottom * fy) >> 16)
        return tuple(result)

    def correct(self, position):
        corrections = self.correction(position[0], position[1])
        return tuple(clamp(value + corr, 0, (1 << width) - 1)
                     for value, corr, width
                     in zip(position, corrections, AXIS_WIDTHS))


# HEAD LINK FRAME

def frame_word(position, laser, moving):
    x, y, z = position
    word = x | (y << 20) | (z << 40) | (int(laser) << 56) | (int(moving) << 57)
    checksum = 0
    for nibble in range(15):
        checksum ^= (word >> (4 * nibble)) & 0xF
    return word | (checksum << 60)


def frame_fields(word):
    return {
        "x": word & MASK20,
        "y": (word >> 20) & MASK20,
        "z": (word >> 40) & MASK16,
        "laser": (word >> 56) & 1,
        "moving": (word >> 57) & 1,
        "checksum": word >> 60,
    }


# SEGMENT RECORDS

def encode_record(x, y, z, speed_class=0, laser=False, stop=False):
    assert 0 <= x <= MASK20 and 0 <= y <= MASK20 and 0 <= z <= MASK16
    return (x | (y << 20) | (z << 40) | ((speed_class & 0xF) << 56)
            | (int(laser) << 60) | (int(stop) << 61))


def decode_record(record):
    return {
        "end": (record & MASK20, (record >> 20) & MASK20,
                (record >> 40) & MASK16),
        "speed_class": (record >> 56) & 0xF,
        "laser": bool((record >> 60) & 1),
        "stop": bool((record >> 61) & 1),
    }


# INTAKE

class Segment:
    def __init__(self, **fields):
        self.__dict__.update(fields)

    def __repr__(self):
        return ("Segment(L=%d vc=%d cap2=%d D=%d laser=%d stop=%d)"
                % (self.length, self.vc, self.cap2, self.allowance,
                   self.laser, self.stop))


def corner_limit(cosine, junction):
    if cosine >= 32736:
        return MASK24
    index = clamp((cosine + 32768) >> 11, 0, 31)
    return min((F[index] * junction) >> 8, MASK24)


def allowance(length, vc, accel, jerk_shift):
    accel_length = (accel * length) >> 8
    ramp = vc << (jerk_shift + 1)
    if vc == 0 or (length << 16) >= ramp:
        value = accel_length
    else:
        q = (length << 32) // ramp
        value = (accel_length * q) >> 16
    return min(value, MASK24)


class Intake:
    def __init__(self, config, start=FIELD_CENTRE):
        self.config = config
        self.previous_end = tuple(start)
        self.previous_unit = (0, 0, 0)
        self.previous_vc2 = 0

    def take(self, record):
        fields = decode_record(record)
        config = self.config
        start = self.previous_end
        end = fields["end"]
        delta = tuple(b - a for a, b in zip(start, end))

        length = math.isqrt(sum(d * d for d in delta))
        reciprocal = (2 ** 32 - 1) // length if length else 0
        unit = tuple((d * reciprocal) >> 17 for d in delta)
        cosine = sum(a * b for a, b in zip(unit, self.previous_unit)) >> 15
        corner2 = corner_limit(cosine, config.junction)

        pulse_limit = config.pulse_velocity if fields["laser"] else MASK20
        vc = min(config.speed[fields["speed_class"]] << 4, length * 6554,
                 pulse_limit, MASK20)
        vc2 = (vc * vc) >> 16
        cap2 = min(vc2, self.previous_vc2, corner2)
        limit = allowance(length, vc, config.accel, config.jerk_shift)

        segment = Segment(start=start, end=end, delta=delta, length=length,
                          reciprocal=reciprocal, unit=unit, cosine=cosine,
                          corner2=corner2, vc=vc, vc2=vc2, cap2=cap2,
                          allowance=limit, laser=fields["laser"],
                          stop=fields["stop"],
                          speed_class=fields["speed_class"], record=record)

        self.previous_end = end
        self.previous_unit = (0, 0, 0) if fields["stop"] else unit
        self.previous_vc2 = 0 if fields["stop"] else vc2
        return segment


# PLANNER

class Cell:
    __slots__ = ("segment", "e")

    def __init__(self, segment, e=0):
        self.segment = segment
        self.e = e


class Planner:
    def __init__(self):
        self.cells = [None] * CELLS

    @property
    def count(self):
        return sum(cell is not None for cell in self.cells)

    @property
    def full(self):
        return self.count == CELLS

    def head(self):
        return self.cells[0]

    def exit2(self):
        head, follower = self.cells[0], self.cells[1]
        if head is None or follower is None or head.segment.stop:
            return 0
        return follower.e

    def exit3(self):
        follower, beyond = self.cells[1], self.cells[2]
        if follower is None or beyond is None or follower.segment.stop:
            return 0
        return beyond.e

    def check_packed(self):
        seen_empty = False
        for cell in self.cells:
            if cell is None:
                seen_empty = True
            elif seen_empty:
                raise RuntimeError("planner cells are not packed at the head")

    def next_entries(self, running):
        cells = self.cells
        result = []
        for index, cell in enumerate(cells):
            if cell is None:
                result.append(None)
                continue
            if index == 0 and running:
                result.append(cell.e)
                continue
            segment = cell.segment
            behind = cells[index + 1] if index + 1 < CELLS else None
            if behind is not None and not segment.stop:
                backward = saturate24(behind.e + segment.allowance)
            else:
                backward = segment.allowance
            if index == 0:
                forward = 0
            else:
                ahead = cells[index - 1]
                forward = saturate24(ahead.e + ahead.segment.allowance)
            result.append(min(segment.cap2, backward, forward))
        return result

    def step(self, running, head_done, waiting):
        self.check_packed()
        entries = self.next_entries(running)
        changed = False
        for cell, value in zip(self.cells, entries):
            if cell is not None and cell.e != value:
                cell.e = value
                changed = True

        # Shift or refill the tail
        taken = False
        if head_done:
            self.cells = self.cells[1:] + [None]
            changed = True
        if self.cells[-1] is None and waiting is not None:
            self.cells[-1] = Cell(waiting)
            taken = True
            changed = True
        return changed, taken

    def settle(self, limit=10000):
        for _ in range(limit):
            changed, _ = self.step(False, False, None)
            if not changed:
                return
        raise RuntimeError("planner did not settle")


# MOTION, PULSES AND SAMPLER

class Pulse:
    __slots__ = ("n", "fine", "launch", "top")

    def __init__(self, n, fine):
        self.n = n
        self.fine = fine
        # Half-rate edges are the odd edges after T0
        self.launch = n + LAUNCH_LATENCY + (0 if n % 2 else 1)
        self.top = int(self.launch == n + LAUNCH_LATENCY)

    @property
    def offset(self):
        return self.launch - self.n

    @property
    def delay_code(self):
        return (self.top << 6) | self.fine


class Result:
    def __init__(self):
        self.frames = []
        self.pulses = []
        self.starts = []
        self.stops = []
        self.segment_cycles = []
        self.marks = []
        self.darc = []
        self.laser = []
        self.max_vv = 0
        self.trace = []
        self.entries = []


def mark_summary(marks, spacing):
    rows = []
    for mark in marks:
        length = sum(segment.length for segment in mark["segments"])
        rows.append({
            "segments": len(mark["segments"]),
            "length": length,
            "arc": mark["arc"],
            "pulses": mark["pulses"],
            "expected": (length << 16) // spacing if spacing else None,
        })
    return rows


class Motion:
    def __init__(self, config, grid, records, start=FIELD_CENTRE):
        self.config = config
        self.grid = grid
        intake = Intake(config, start)
        self.segments = [intake.take(record) for record in records]
        self.start = tuple(start)
        if not self.segments or not self.segments[-1].stop:
            raise ValueError("a job must end with a STOP segment")
        if config.spacing < 12 or config.accel == 0 or 0 in config.speed:
            raise ValueError("the register file refuses SPACING below 12 and "
                             "ACCEL or SPEED of 0")

    def run(self, max_cycles=200000, trace=False, stopped_frames=3):
        config = self.config
        segments = self.segments
        accel, k = config.accel, config.jerk_shift
        amax, jerk = config.amax, config.jerk
        spacing = config.spacing
        result = Result()

        planner = Planner()
        next_index = 0
        while next_index < min(CELLS, len(segments)):
            planner.cells[next_index] = Cell(segments[next_index])
            next_index += 1
        planner.settle()

        held = self.start
        running = True
        s = v = a = 0
        halted = False
        stages = [None] * DECISION_STAGES
        r = -spacing
        last_change = -CELLS
        segment_start = 0
        current_mark = None
        final_frames = 0
        finished = False
        result.starts.append(0)

        for t in range(max_cycles):
            head = planner.head()

            # Restart after a mid-job stop
            if not running and t % FRAME_CYCLES == 0 and head is not None:
                # Refuse a planner that settles just before the boundary,
                # because the exact settle latency decides the start frame.
                if last_change > t - 6:
                    raise RuntimeError(
                        "planner changed within 5 cycles of the frame "
                        "boundary at cycle %d, start time is not robust" % t)
                if planner.full or next_index == len(segments):
                    running = True
                    segment_start = t
                    result.starts.append(t)

            segment = head.segment if head is not None else None

            # Sampler
            if t % FRAME_CYCLES == 0:
                if running:
                    if segment.length:
                        fraction = min(s // segment.length, 65536)
                    else:
                        fraction = 65536
                    raw = tuple(p0 + (((p1 - p0) * fraction) >> 16)
                                for p0, p1 in zip(segment.start, segment.end))
                    laser = segment.laser
                else:
                    raw = held
                    laser = False
                corrected = self.grid.correct(raw)
                result.frames.append(frame_word(corrected, laser, running))
                if finished:
                    final_frames += 1
                    if final_frames == stopped_frames:
                        break

            if not running:
                r = -spacing
                result.darc.append(0)
                result.laser.append(False)
                waiting = segments[next_index] if next_index < len(segments) else None
                changed, taken = planner.step(False, False, waiting)
                next_index += taken
                if changed:
                    last_change = t
                continue

            # Decision stages
            vc = segment.vc
            length16 = segment.length << 16
            exit2 = planner.exit2()
            decision = stages.pop(0)
            vv = v >> 16
            rise = (max(a, 0) << k) >> 17
            lu = min(vv + rise, LU_LIMIT)
            ld = max(vv - ((max(-a, 0) << k) >> 17), 0)
            # Highest velocity after five updates that raise a and a ramp of
            # a back to 0: a = n * jerk, and the ramp from n adds
            # jerk * n * (n - 1) / 2. The floor stands in for v before the
            # first update of a motion.
            n = max(a, 0) // jerk
            ramp = (jerk * n * (n - 1)) >> 1
            reach = max(v, min(config.creep, vc) << 16) + ramp + 10 * max(a, 0) + 25 * jerk
            lb = min(reach >> 16, vc)
            er = length16 - s - (lb << (k + 1)) - 5 * lb
            sq = min((lb * lb) >> 16, MASK24)
            # The generator takes the square of a held lb to be above exit2
            # unless the two are equal, which holds because cell 1's cap2 is
            # at most the head's vc2.
            if exit2 > (vc * vc) >> 16:
                raise RuntimeError(
                    "exit2 %d above the head's vc2 %d at cycle %d"
                    % (exit2, (vc * vc) >> 16, t))
            env = min(exit2 + (((amax >> 8) * max(er, 0)) >> 23), MASK24)
            brake = sq > env
            # The peak can fall beyond the head's end, so the envelope of
            # cell 1's end is tested too. Where er >= 0 that envelope is at
            # least the head's, since cell 1's e is at most e of cell 2 plus
            # D and D never exceeds the envelope's slope, so it is taken for
            # a negative er only. Past the head's end the velocity is bounded
            # by the larger vc of the head and cell 1 only while the reserve
            # ends inside cell 1. Where lb_far is held to that vc and its
            # reserve passes cell 1's end, a later vc can be higher, so the
            # brake is taken unless the reach squares to 0. The envelope is
            # not clamped at er_next = 0, so it also bounds every later end.
            # It may go below 0, where an lb_far whose square is 0 still
            # passes, so that a motion at a floor of 0 goes on.
            follower = planner.cells[1]
            if follower is not None and not segment.stop:
                length_next = follower.segment.length << 16
                if er < 0:
                    vc_far = max(vc, follower.segment.vc)
                    lb_far = min(reach >> 16, vc_far)
                    er_next = (length16 - s + length_next
                               - (lb_far << (k + 1)) - 5 * lb_far)
                    if er_next < 0 and reach >> 16 >= vc_far:
                        brake = brake or reach >> 24 > 0
                    else:
                        sq_far = (lb_far * lb_far) >> 16
                        env_next = (planner.exit3()
                                    + (((amax >> 8) * er_next) >> 23))
                        brake = brake or sq_far > max(env_next, 0)
                else:
                    env_next = (planner.exit3()
                                + (((amax >> 8) * (er + length_next)) >> 23))
                    if env_next < env:
                        raise RuntimeError(
                            "cell 1's envelope %d below the head's %d at cycle %d"
                            % (env_next, env, t))
            stages.append((brake, lu < vc, ld > vc))

            # A start clears the stages, so cycles 0 to 3 take no decision.
            # Stages that carry exit2 = vc = 0 brake there instead, which the
            # creep clamp makes identical.
            brake, up, down = decision if decision else (False, False, False)

            # Jerk
            # At a floor of 0 the brake is not taken in the update after v was
            # clamped there, so the motion goes on at a velocity whose square
            # is 0 in the planner's units.
            if brake and not halted:
                a_next = max(a - jerk, -amax)
            elif up:
                a_next = min(a + jerk, amax)
            elif down:
                a_next = max(a - jerk, -amax)
            elif a > 0:
                a_next = max(a - jerk, 0)
            else:
                a_next = min(a + jerk, 0)

            # Velocity
            # At a segment end that goes on, v' is held above the floor of
            # the next segment, which runs from the next cycle on, and below
            # the lower vc of the two segments.
            follower = planner.cells[1]
            head_done = s + vv >= length16
            stopping = head_done and (follower is None or segment.stop)
            next_vc = follower.segment.vc if head_done and not stopping else vc
            v_next = v + a_next
            low = min(config.creep, next_vc) << 16
            high = min(vc, next_vc) << 16
            halted = False
            if v_next < low:
                v_next, a_next = low, 0
                halted = low == 0
            elif v_next > high:
                v_next, a_next = high, 0

            # Entry check: a segment is entered no faster than its planned e
            # allows, or at the creep floor.
            if head_done and not stopping:
                entry = v_next >> 16
                if ((entry * entry) >> 16) > follower.e and entry > low >> 16:
                    raise RuntimeError(
                        "segment entered at vv %d (squared %d) against e = %d "
                        "at cycle %d" % (entry, (entry * entry) >> 16,
                                         follower.e, t))
                result.entries.append((t, entry, follower.e))

            # Position
            # A step that crosses into the next segment carries at most that
            # segment's vc into it. The pulse path counts the part of the step
            # that lies in LASER segments, so a mark's arc is its length.
            marking = segment.laser
            if not head_done:
                s_next = s + vv
                darc = vv
            elif not stopping:
                rest = max(length16 - s, 0)
                s_next = min(s + vv - length16, follower.segment.vc)
                darc = ((rest if segment.laser else 0)
                        + (s_next if follower.segment.laser else 0))
                marking = segment.laser or follower.segment.laser
            else:
                # A short STOP segment can be entered with s already past its end
                darc = max(length16 - s, 0)
                s_next = v_next = a_next = 0

            # Pulses
            if marking:
                if current_mark is None:
                    current_mark = {"segments": [], "arc": 0, "pulses": 0}
                entered = follower.segment if head_done and not stopping else None
                for part in (segment, entered):
                    if part is not None and part.laser and (
                            not current_mark["segments"] or current_mark["segments"][-1] is not part):
                        current_mark["segments"].append(part)
                current_mark["arc"] += darc
                total = r + darc
                if total >= 0:
                    fine = 63 - (64 * total) // darc
                    result.pulses.append(Pulse(t + 1, fine))
                    current_mark["pulses"] += 1
                    r = total - spacing
                else:
                    r = total
            else:
                r = -spacing
                if current_mark is not None:
                    result.marks.append(current_mark)
                    current_mark = None

            result.darc.append(darc)
            result.laser.append(marking)
            if trace:
                result.trace.append((t, segments.index(segment), s, v, a, darc,
                                     decision))
            result.max_vv = max(result.max_vv, vv)

            # Planner edge
            waiting = segments[next_index] if next_index < len(segments) else None
            if head_done:
                result.segment_cycles.append(t + 1 - segment_start)
                segment_start = t + 1
            changed, taken = planner.step(True, head_done, waiting)
            next_index += taken
            if changed:
                last_change = t

            s, v, a = s_next, v_next, a_next
            if stopping:
                running = False
                halted = False
                stages = [None] * DECISION_STAGES
                # The head holds the end point of the segment that stopped
                held = segment.end
                result.stops.append(t)
                if current_mark is not None:
                    result.marks.append(current_mark)
                    current_mark = None
                if planner.head() is None and next_index == len(segments):
                    finished = True
        else:
            raise RuntimeError("motion did not finish in %d cycles" % max_cycles)

        result.mark_rows = mark_summary(result.marks, spacing)
        return result


def run_case(config, grid, records, **options):
    return Motion(config, grid, records).run(**options)
