# ============================================================================
# polecat_model.py -- reference model of the Polecat-MS micro-op stream
# ============================================================================

from dataclasses import dataclass, field

STORE_LINES = 2048
PATCH_ENTRIES = 16
TEMP = 16

# Operations
NOP, TEST, MOV, MOVI, LEA, MOVZX, MOVSX, IMUL = 0x00, 0x18, 0x20, 0x21, 0x22, 0x23, 0x24, 0x27
LOAD, STORE, PUSH, POP, PUSHIP = 0x30, 0x31, 0x32, 0x33, 0x34
JCC, CMOVCC, SETCC, JMP, JMPI = 0x40, 0x50, 0x60, 0x70, 0x71


def ALU(a):
    return 0x10 + a


# Entry points
ENTRY_UNDEFINED = 0x000
ENTRY_DIV = 0x040
ENTRY_IDIV = 0x080
ENTRY_MOVS = 0x0C0
ENTRY_STOS = 0x100
ENTRY_ENTER = 0x140
ENTRY_INT = 0x180
ENTRY_CPUID = 0x1C0
ENTRY_SYSCALL = 0x200

# Forms that the decode rules take as undefined, whatever their row
EXCLUDED_FORMS = {"lock", "rip_relative", "no_base", "indexed", "address_size", "segment", "string_address_size",
                  "string_segment", "mov_imm64", "xchg_rex_b", "high_byte", "movx_word"}

# Sequencing field
SEQ_NEXT, SEQ_JUMP, SEQ_END, SEQ_JUMP_IF = 0, 1, 2, 3
COND_REP, COND_OPSIZE, COND_REX_W, COND_MEMOP, COND_BYTE = 0, 1, 2, 3, 4


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def u32(value):
    return value & 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Micro-op format
# ----------------------------------------------------------------------------

@dataclass
class Uop:
    op: int = 0
    dst: int = 0
    src1: int = 0
    src2: int = 0
    mem: int = 0
    size: int = 0
    imm: int = 0
    eoi: int = 0
    ilen: int = 0
    ucode: int = 0

    def pack(self):
        return ((self.eoi & 1) << 63 | (self.ilen & 0xF) << 59 | (self.op & 0xFF) << 51
                | (self.dst & 0x1F) << 46 | (self.src1 & 0x1F) << 41 | (self.src2 & 0x1F) << 36
                | (self.mem & 1) << 35 | (self.size & 3) << 33 | (self.ucode & 1) << 32 | u32(self.imm))


def unpack_uop(word):
    return Uop(op=word >> 51 & 0xFF, dst=word >> 46 & 0x1F, src1=word >> 41 & 0x1F, src2=word >> 36 & 0x1F,
               mem=word >> 35 & 1, size=word >> 33 & 3, imm=word & 0xFFFFFFFF, eoi=word >> 63 & 1,
               ilen=word >> 59 & 0xF, ucode=word >> 32 & 1)


# ----------------------------------------------------------------------------
# Microcode line format
# ----------------------------------------------------------------------------

def line(seq=SEQ_NEXT, cond=0, target=0, op=0, dst=0, src1=0, src2=0, mem=0, size=0,
         dst_p=0, src1_p=0, src2_p=0, size_p=0, imm_p=0, imm=0):
    return ((seq & 3) << 62 | (cond & 7) << 59 | (target & 0x7FF) << 48 | (op & 0xFF) << 40
            | (dst & 0x1F) << 35 | (src1 & 0x1F) << 30 | (src2 & 0x1F) << 25 | (mem & 1) << 24
            | (size & 3) << 22 | (dst_p & 1) << 21 | (src1_p & 1) << 20 | (src2_p & 1) << 19
            | (size_p & 1) << 18 | (imm_p & 1) << 17 | (imm & 0x1FFFF))


@dataclass
class Line:
    seq: int
    cond: int
    target: int
    op: int
    dst: int
    src1: int
    src2: int
    mem: int
    size: int
    dst_p: int
    src1_p: int
    src2_p: int
    size_p: int
    imm_p: int
    imm17: int

    @staticmethod
    def unpack(word):
        return Line(word >> 62 & 3, word >> 59 & 7, word >> 48 & 0x7FF, word >> 40 & 0xFF, word >> 35 & 0x1F,
                    word >> 30 & 0x1F, word >> 25 & 0x1F, word >> 24 & 1, word >> 22 & 3, word >> 21 & 1,
                    word >> 20 & 1, word >> 19 & 1, word >> 18 & 1, word >> 17 & 1, word & 0x1FFFF)


@dataclass
class Parent:
    reg: int = 0
    base: int = 0
    size: int = 0
    ilen: int = 0
    opsize: int = 0
    rep: int = 0
    rex_w: int = 0
    memop: int = 0
    byte_form: int = 0
    pimm: int = 0

    def cond(self, cond):
        return [self.rep, self.opsize, self.rex_w, self.memop, self.byte_form, 0, 0, 0][cond] == 1


def patch_word(valid, match, redirect):
    """CTRL-port PATCH register value."""
    return (valid & 1) << 31 | (match & 0x7FF) << 16 | (redirect & 0x7FF)


def patched_entry(entry, patch):
    """patch: 16 PATCH register values; the lowest-numbered valid match wins."""
    for word in patch:
        if word >> 31 & 1 and (word >> 16 & 0x7FF) == entry:
            return word & 0x7FF
    return entry


@dataclass
class FlowTrace:
    uops: list
    reads: list = field(default_factory=list)   # start address of every four-line read
    lines: list = field(default_factory=list)   # address of every line that gave a micro-op


def run_flow(image, entry, parent, patch=(), limit=4096):
    """Micro-ops of one flow, with the reads that the sequencer makes."""
    address = patched_entry(entry, patch)
    trace = FlowTrace([])
    while True:
        trace.reads.append(address)
        for lane in range(4):
            here = (address + lane) % STORE_LINES
            fields = Line.unpack(image[here])
            trace.lines.append(here)
            trace.uops.append(Uop(
                op=fields.op,
                dst=parent.reg if fields.dst_p else fields.dst,
                src1=parent.reg if fields.src1_p else fields.src1,
                src2=parent.base if fields.src2_p else fields.src2,
                mem=fields.mem,
                size=parent.size if fields.size_p else fields.size,
                imm=u32(parent.pimm) if fields.imm_p else u32(sext(fields.imm17, 17)),
                eoi=1 if fields.seq == SEQ_END else 0,
                ilen=parent.ilen,
                ucode=1))
            if len(trace.uops) > limit:
                raise ValueError(f"flow from {entry:03x} does not end")
            if fields.seq == SEQ_END:
                return trace
            if fields.seq == SEQ_JUMP or fields.seq == SEQ_JUMP_IF and parent.cond(fields.cond):
                address = fields.target
                break
        else:
            address = (address + 4) % STORE_LINES


# ----------------------------------------------------------------------------
# Instruction decode
# ----------------------------------------------------------------------------

@dataclass
class Decoded:
    kind: str                      # "S", "T" or "M"
    uops: list = field(default_factory=list)
    entry: int = 0
    parent: Parent = None
    length: int = 0                # bytes that the decode read, for checking the generator
    name: str = ""


class Reader:
    def __init__(self, raw, position):
        self.raw = raw
        self.position = position

    def take(self, count):
        value = 0
        for index in range(count):
            where = self.position + index
            value |= (self.raw[where] if where < 15 else 0) << (8 * index)
        self.position += count
        return value

    def signed(self, count):
        return sext(self.take(count), 8 * count) if count else 0


def decode(raw, length, prefix):
    """Decode one slot. raw is the slot's 15 bytes, prefix the 8-bit summary."""
    pcount = prefix & 7
    opsize = prefix >> 3 & 1
    rep = prefix >> 4 & 1
    rex_w = prefix >> 5 & 1
    rex_r = prefix >> 6 & 1
    rex_b = prefix >> 7 & 1
    osz = 3 if rex_w else 1 if opsize else 2
    iz = 2 if opsize and not rex_w else 4
    stack_size = 1 if osz == 1 else 3

    def undefined(name="undefined", consumed=0):
        parent = Parent(size=osz, ilen=length, opsize=opsize, rep=rep, rex_w=rex_w)
        return Decoded("M", entry=ENTRY_UNDEFINED, parent=parent, length=consumed, name=name)

    if pcount > 4:
        return undefined("pcount")
    prefix_bytes = bytes(raw[:pcount])
    rex = pcount >= 1 and 0x40 <= raw[pcount - 1] <= 0x4F
    rex_x = 1 if rex and raw[pcount - 1] >> 1 & 1 else 0
    segment = 0x64 in prefix_bytes or 0x65 in prefix_bytes
    address_size = 0x67 in prefix_bytes
    lock = 0xF0 in prefix_bytes
    read = Reader(raw, pcount)
    o = read.take(1)
    o2 = read.take(1) if o == 0x0F else None

    # ModRM, SIB and displacement
    modrm = {}

    def take_modrm():
        m = read.take(1)
        mod = m >> 6
        memop = mod != 3
        sib = memop and (m & 7) == 4
        s = read.take(1) if sib else 0
        rm = rex_b << 3 | m & 7
        base = (rex_b << 3 | s & 7) if sib else rm
        rip_relative = memop and not sib and mod == 0 and (m & 7) == 5
        no_base = sib and mod == 0 and (s & 7) == 5

        # The disp32 of the RIP-relative and no-base forms is read only to keep
        # the x86 length, because both forms decode as undefined (or NOP r/m)
        if mod == 1:
            disp = read.signed(1)
        elif mod == 2 or rip_relative or no_base:
            disp = read.signed(4)
        else:
            disp = 0
        modrm.update(m=m, mod=mod, reg=rex_r << 3 | m >> 3 & 7, n=m >> 3 & 7, rm=rm, memop=memop, base=base,
                     disp=disp, rip_relative=rip_relative, no_base=no_base,
                     indexed=sib and ((s >> 3 & 7) != 4 or rex_x == 1))
        return modrm

    # Undefined forms
    def excluded(memory_rules=True, segment_rule=True, byte_registers=None):
        if lock:
            return "lock"
        if memory_rules and modrm.get("memop"):
            for name in ("rip_relative", "no_base", "indexed"):
                if modrm[name]:
                    return name
            if address_size:
                return "address_size"
            if segment and segment_rule:
                return "segment"
        if byte_registers and not rex:
            m = modrm["m"]
            if byte_registers == "reg_rm" and m >> 5 & 1:
                return "high_byte"
            if modrm["mod"] == 3 and m >> 2 & 1:
                return "high_byte"
        return None

    def finish(kind, uops, name, **rules):
        reason = excluded(**rules)
        if reason:
            return undefined(reason, read.position)
        for uop in uops:
            uop.ilen = length
            uop.ucode = 0
        uops[-1].eoi = 1
        return Decoded(kind, uops=uops, length=read.position, name=name)

    def flow(entry, name, size, byte_form=0, pimm=0, has_modrm=False):
        reason = excluded(memory_rules=has_modrm)
        if reason:
            return undefined(reason, read.position)
        parent = Parent(size=size, ilen=length, opsize=opsize, rep=rep, rex_w=rex_w, byte_form=byte_form, pimm=pimm)
        if has_modrm:
            parent.reg = modrm["reg"]
            parent.base = modrm["base"]
            parent.memop = 1 if modrm["memop"] else 0
        return Decoded("M", entry=entry, parent=parent, length=read.position, name=name)

    def dmem(uop):
        uop.src2 = modrm["base"]
        uop.mem = 1
        uop.imm = u32(modrm["disp"])
        return uop

    def rm_or_dmem(uop, field_name="src2"):
        if modrm["memop"]:
            return dmem(uop)
        setattr(uop, field_name, modrm["rm"])
        return uop

    low3 = rex_b << 3 | o & 7

    if o2 is None:
        # ALU r/m,r and r,r/m
        if o & 0xC4 == 0x00:
            a = o >> 3 & 7
            size = 0 if o & 1 == 0 else osz
            byte_registers = "reg_rm" if o & 1 == 0 else None
            take_modrm()
            direction = o >> 1 & 1
            if direction:
                uop = rm_or_dmem(Uop(ALU(a), dst=modrm["reg"], src1=modrm["reg"], size=size))
                return finish("S", [uop], "alu_rm", byte_registers=byte_registers)
            if modrm["mod"] == 3:
                uop = Uop(ALU(a), dst=modrm["rm"], src1=modrm["rm"], src2=modrm["reg"], size=size)
                return finish("S", [uop], "alu_rm", byte_registers=byte_registers)
            if a == 7:
                return finish("T", [dmem(Uop(LOAD, dst=TEMP, size=size)),
                                    Uop(ALU(7), src1=TEMP, src2=modrm["reg"], size=size)], "cmp_mem",
                              byte_registers=byte_registers)
            return finish("T", [dmem(Uop(LOAD, dst=TEMP, size=size)),
                                Uop(ALU(a), dst=TEMP, src1=TEMP, src2=modrm["reg"], size=size),
                                dmem(Uop(STORE, src1=TEMP, size=size))], "alu_rm_mem", byte_registers=byte_registers)
        # ALU acc,imm
        if o & 0xC6 == 0x04:
            wide = o & 1
            imm = read.signed(iz if wide else 1)
            return finish("S", [Uop(ALU(o >> 3 & 7), size=osz if wide else 0, imm=u32(imm))], "alu_acc_imm")
        if 0x50 <= o <= 0x57:
            return finish("S", [Uop(PUSH, src1=low3, size=stack_size)], "push")
        if 0x58 <= o <= 0x5F:
            return finish("S", [Uop(POP, dst=low3, size=stack_size)], "pop")
        if 0x70 <= o <= 0x7F:
            imm = read.signed(1)
            return finish("S", [Uop(JCC + (o & 0xF), size=3, imm=u32(imm))], "jcc8")
        if o in (0x80, 0x81, 0x83):
            take_modrm()
            a = modrm["n"]
            imm = read.signed(iz if o == 0x81 else 1)
            size = 0 if o == 0x80 else osz
            if modrm["mod"] == 3:
                return finish("S", [Uop(ALU(a), dst=modrm["rm"], src1=modrm["rm"], size=size, imm=u32(imm))], "grp1",
                              byte_registers="rm" if o == 0x80 else None)
            if a == 7:
                return finish("T", [dmem(Uop(LOAD, dst=TEMP, size=size)),
                                    Uop(ALU(7), src1=TEMP, size=size, imm=u32(imm))], "grp1_cmp_mem")
            return finish("T", [dmem(Uop(LOAD, dst=TEMP, size=size)),
                                Uop(ALU(a), dst=TEMP, src1=TEMP, size=size, imm=u32(imm)),
                                dmem(Uop(STORE, src1=TEMP, size=size))], "grp1_mem")
        if o in (0x84, 0x85):
            take_modrm()
            size = 0 if o == 0x84 else osz
            return finish("S", [rm_or_dmem(Uop(TEST, src1=modrm["reg"], size=size))], "test_rm",
                          byte_registers="reg_rm" if o == 0x84 else None)
        if o in (0x88, 0x89):
            take_modrm()
            size = 0 if o == 0x88 else osz
            byte_registers = "reg_rm" if o == 0x88 else None
            if modrm["mod"] == 3:
                return finish("S", [Uop(MOV, dst=modrm["rm"], src1=modrm["reg"], size=size)], "mov_store",
                              byte_registers=byte_registers)
            return finish("S", [dmem(Uop(STORE, src1=modrm["reg"], size=size))], "mov_store",
                          byte_registers=byte_registers)
        if o in (0x8A, 0x8B):
            take_modrm()
            size = 0 if o == 0x8A else osz
            byte_registers = "reg_rm" if o == 0x8A else None
            if modrm["mod"] == 3:
                return finish("S", [Uop(MOV, dst=modrm["reg"], src1=modrm["rm"], size=size)], "mov_load",
                              byte_registers=byte_registers)
            return finish("S", [dmem(Uop(LOAD, dst=modrm["reg"], size=size))], "mov_load",
                          byte_registers=byte_registers)
        if o == 0x8D:
            take_modrm()
            if modrm["memop"]:
                return finish("S", [Uop(LEA, dst=modrm["reg"], src2=modrm["base"], size=osz, imm=u32(modrm["disp"]))], "lea",
                              segment_rule=False)
            return undefined("lea_reg", read.position)
        if o == 0x90:
            if rex_b:
                return undefined("xchg_rex_b", read.position)
            return finish("S", [Uop(NOP, size=osz)], "nop")
        if 0xB8 <= o <= 0xBF:
            if rex_w:
                read.take(8)
                return undefined("mov_imm64", read.position)
            imm = read.signed(iz)
            return finish("S", [Uop(MOVI, dst=low3, size=osz, imm=u32(imm))], "mov_imm")
        if o == 0xC3:
            return finish("T", [Uop(POP, dst=TEMP, size=3), Uop(JMPI, src1=TEMP, size=3)], "ret")
        if o == 0xC7:
            take_modrm()
            if modrm["n"] != 0:
                return undefined("c7_ext", read.position)
            imm = read.signed(iz)
            if modrm["mod"] == 3:
                return finish("S", [Uop(MOVI, dst=modrm["rm"], size=osz, imm=u32(imm))], "mov_rm_imm")
            return finish("T", [Uop(MOVI, dst=TEMP, size=osz, imm=u32(imm)),
                                dmem(Uop(STORE, src1=TEMP, size=osz))], "mov_mem_imm")
        if o == 0xC9:
            return finish("T", [Uop(MOV, dst=4, src1=5, size=3), Uop(POP, dst=5, size=stack_size)], "leave")
        if o == 0xE8:
            imm = read.signed(4)
            return finish("T", [Uop(PUSHIP, size=3), Uop(JMP, size=3, imm=u32(imm))], "call")
        if o in (0xE9, 0xEB):
            imm = read.signed(4 if o == 0xE9 else 1)
            return finish("S", [Uop(JMP, size=3, imm=u32(imm))], "jmp")
        if o == 0xF7:
            take_modrm()
            n = modrm["n"]
            if n == 0:
                imm = read.signed(iz)
                if modrm["mod"] == 3:
                    return finish("S", [Uop(TEST, src1=modrm["rm"], size=osz, imm=u32(imm))], "test_imm")
                return finish("T", [dmem(Uop(LOAD, dst=TEMP, size=osz)),
                                    Uop(TEST, src1=TEMP, size=osz, imm=u32(imm))], "test_mem_imm")
            if n == 6:
                return flow(ENTRY_DIV, "div", osz, pimm=u32(modrm["disp"]), has_modrm=True)
            if n == 7:
                return flow(ENTRY_IDIV, "idiv", osz, pimm=u32(modrm["disp"]), has_modrm=True)
            return undefined("f7_ext", read.position)
        if o == 0xFF:
            take_modrm()
            n = modrm["n"]
            memop = modrm["memop"]
            if n == 2:
                if not memop and modrm["rm"] == 4:
                    return finish("T", [Uop(MOV, dst=TEMP, src1=4, size=3), Uop(PUSHIP, size=3),
                                        Uop(JMPI, src1=TEMP, size=3)], "call_rsp")
                if not memop:
                    return finish("T", [Uop(PUSHIP, size=3), Uop(JMPI, src1=modrm["rm"], size=3)], "call_reg")
                return finish("T", [dmem(Uop(LOAD, dst=TEMP, size=3)), Uop(PUSHIP, size=3),
                                    Uop(JMPI, src1=TEMP, size=3)], "call_mem")
            if n == 4:
                if not memop:
                    return finish("S", [Uop(JMPI, src1=modrm["rm"], size=3)], "jmp_reg")
                return finish("T", [dmem(Uop(LOAD, dst=TEMP, size=3)), Uop(JMPI, src1=TEMP, size=3)], "jmp_mem")
            if n == 6:
                if not memop:
                    return finish("S", [Uop(PUSH, src1=modrm["rm"], size=stack_size)], "push_reg")
                return finish("T", [dmem(Uop(LOAD, dst=TEMP, size=stack_size)), Uop(PUSH, src1=TEMP, size=stack_size)],
                              "push_mem")
            return undefined("ff_ext", read.position)
        if o in (0xA4, 0xA5, 0xAA, 0xAB) and address_size:
            return undefined("string_address_size", read.position)
        if o in (0xA4, 0xA5) and segment:
            return undefined("string_segment", read.position)
        if o in (0xA4, 0xA5):
            byte_form = 1 if o == 0xA4 else 0
            return flow(ENTRY_MOVS, "rep_movs" if rep else "movs", 0 if byte_form else osz, byte_form=byte_form)
        if o in (0xAA, 0xAB):
            byte_form = 1 if o == 0xAA else 0
            return flow(ENTRY_STOS, "rep_stos" if rep else "stos", 0 if byte_form else osz, byte_form=byte_form)
        if o == 0xC8:
            pimm = read.signed(2)
            read.take(1)
            return flow(ENTRY_ENTER, "enter", osz, pimm=u32(pimm))
        if o == 0xCC:
            return flow(ENTRY_INT, "int3", osz)
        if o == 0xCD:
            return flow(ENTRY_INT, "int", osz, pimm=u32(read.signed(1)))
        return undefined("opcode", read.position)

    # Two-byte opcodes
    if 0x80 <= o2 <= 0x8F:
        imm = read.signed(4)
        return finish("S", [Uop(JCC + (o2 & 0xF), size=3, imm=u32(imm))], "jcc32")
    if 0x40 <= o2 <= 0x4F:
        take_modrm()
        return finish("S", [rm_or_dmem(Uop(CMOVCC + (o2 & 0xF), dst=modrm["reg"], src1=modrm["reg"], size=osz))], "cmov")
    if 0x90 <= o2 <= 0x9F:
        take_modrm()
        if modrm["mod"] == 3:
            return finish("S", [Uop(SETCC + (o2 & 0xF), dst=modrm["rm"], size=0)], "setcc", byte_registers="rm")
        return finish("T", [Uop(SETCC + (o2 & 0xF), dst=TEMP, size=0),
                            dmem(Uop(STORE, src1=TEMP, size=0))], "setcc_mem")
    if o2 in (0xB6, 0xBE):
        take_modrm()
        op = MOVZX if o2 == 0xB6 else MOVSX
        return finish("S", [rm_or_dmem(Uop(op, dst=modrm["reg"], size=osz), "src1")], "movx", byte_registers="rm")
    if o2 in (0xB7, 0xBF):
        take_modrm()
        return undefined("movx_word", read.position)
    if o2 == 0xAF:
        take_modrm()
        return finish("S", [rm_or_dmem(Uop(IMUL, dst=modrm["reg"], src1=modrm["reg"], size=osz))], "imul")
    if o2 == 0x1F:
        take_modrm()
        return finish("S", [Uop(NOP, size=osz)], "nop_rm", memory_rules=False)
    if o2 == 0xA2:
        return flow(ENTRY_CPUID, "cpuid", osz)
    if o2 == 0x05:
        return flow(ENTRY_SYSCALL, "syscall", osz)
    return undefined("ud2" if o2 == 0x0B else "opcode_0f", read.position)


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

@dataclass
class Slot:
    raw: bytes       # 15 bytes
    length: int
    prefix: int


def instruction_uops(slot, image, patch):
    """(Decoded, [Uop], FlowTrace or None) for one instruction."""
    decoded = decode(slot.raw, slot.length, slot.prefix)
    if decoded.kind == "M":
        trace = run_flow(image, decoded.entry, decoded.parent, patch)
        return decoded, trace.uops, trace
    return decoded, decoded.uops, None


def group_uops(slots, image, patch):
    """Micro-ops of a group in program order; slots holds six Slot or None."""
    uops = []
    for slot in slots:
        if slot is not None:
            uops += instruction_uops(slot, image, patch)[1]
    return uops


def passes(slots, image, simple_decoders=5):
    """Decoder passes of a group (interface section 4.4), as lists of slot numbers."""
    plan, current, simple, complex_used, count = [], [], 0, 0, 0
    for index, slot in enumerate(slots):
        if slot is None:
            continue
        decoded = decode(slot.raw, slot.length, slot.prefix)
        is_simple = decoded.kind == "S"
        uops = 0 if decoded.kind == "M" else len(decoded.uops)
        fits = (simple + is_simple <= simple_decoders and complex_used + (not is_simple) <= 1
                and count + uops <= 6)
        if current and not fits:
            plan.append(current)
            current, simple, complex_used, count = [], 0, 0, 0
        current.append(index)
        simple += is_simple
        complex_used += not is_simple
        count += uops
        if decoded.kind == "M":
            plan.append(current)
            current, simple, complex_used, count = [], 0, 0, 0
    if current:
        plan.append(current)
    return plan
