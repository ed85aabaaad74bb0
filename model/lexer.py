from collections import namedtuple

TYPE_OBJ_OPEN = 0
TYPE_OBJ_CLOSE = 1
TYPE_ARR_OPEN = 2
TYPE_ARR_CLOSE = 3
TYPE_STRING = 4
TYPE_NUMBER = 5
TYPE_TRUE = 6
TYPE_FALSE = 7
TYPE_NULL = 8
TYPE_ERROR = 15

FLAG_LAST = 8
FLAG_KEY = 1
FLAG_MINUS = 1
FLAG_FRACTION = 2
FLAG_EXPONENT = 4

ERR_FRAMING = 0
ERR_SYNTAX = 1
ERR_STRING = 2
ERR_UTF8 = 3
ERR_NUMBER = 4
ERR_DEPTH = 5
ERR_TRUNCATED = 6
ERR_OVERFLOW = 7

TYPE_NAMES = {
    TYPE_OBJ_OPEN: "OBJ_OPEN",
    TYPE_OBJ_CLOSE: "OBJ_CLOSE",
    TYPE_ARR_OPEN: "ARR_OPEN",
    TYPE_ARR_CLOSE: "ARR_CLOSE",
    TYPE_STRING: "STRING",
    TYPE_NUMBER: "NUMBER",
    TYPE_TRUE: "TRUE",
    TYPE_FALSE: "FALSE",
    TYPE_NULL: "NULL",
    TYPE_ERROR: "ERROR",
}

ERROR_NAMES = ["FRAMING", "SYNTAX", "STRING", "UTF8", "NUMBER", "DEPTH", "TRUNCATED", "OVERFLOW"]

DEPTH_LIMIT = 256

OFFSET_MASK = (1 << 24) - 1
INDEX_MASK = (1 << 24) - 1

WHITESPACE = b" \t\n\r"
DIGITS = b"0123456789"
HEX_DIGITS = b"0123456789abcdefABCDEF"
ESCAPES = b'"\\/bfnrt'
LITERALS = {
    ord("t"): (b"true", TYPE_TRUE),
    ord("f"): (b"false", TYPE_FALSE),
    ord("n"): (b"null", TYPE_NULL),
}


class Token(namedtuple("Token", "kind flags offset value")):
    __slots__ = ()

    @property
    def last(self):
        return bool(self.flags & FLAG_LAST)

    def encode(self):
        return ((self.kind << 60) | (self.flags << 56)
                | ((self.offset & OFFSET_MASK) << 32) | (self.value & 0xFFFFFFFF))

    @classmethod
    def decode(cls, word):
        return cls((word >> 60) & 0xF, (word >> 56) & 0xF, (word >> 32) & OFFSET_MASK, word & 0xFFFFFFFF)

    def __str__(self):
        name = TYPE_NAMES.get(self.kind, "TYPE%d" % self.kind)
        last = " LAST" if self.last else ""
        other = self.flags & 7
        if self.kind == TYPE_ERROR:
            return "ERROR %s @%d%s" % (ERROR_NAMES[other], self.offset, last)
        if self.kind in (TYPE_OBJ_CLOSE, TYPE_ARR_CLOSE):
            return "%s @%d open=%d%s" % (name, self.offset, self.value, last)
        marks = ""
        if self.kind == TYPE_STRING and other & FLAG_KEY:
            marks = " key"
        if self.kind == TYPE_NUMBER:
            marks = "".join(mark for bit, mark in ((FLAG_MINUS, " minus"), (FLAG_FRACTION, " frac"),
                                                   (FLAG_EXPONENT, " exp")) if other & bit)
        if self.kind not in TYPE_NAMES or (other and not marks):
            marks += " flags=%d" % other
        return "%s @%d len=%d%s%s" % (name, self.offset, self.value, marks, last)


# structural states
VALUE = "value"
ARRAY_FIRST = "array_first"
OBJECT_FIRST = "object_first"
KEY = "key"
COLON = "colon"
AFTER = "after"
DONE = "done"

# number states, the first four may end the number
NUM_ZERO = "zero"
NUM_INT = "int"
NUM_FRAC = "frac"
NUM_EXP = "exp"
NUM_MINUS = "minus"
NUM_DOT = "dot"
NUM_E = "e"
NUM_E_SIGN = "e_sign"
NUMBER_ENDS = (NUM_ZERO, NUM_INT, NUM_FRAC, NUM_EXP)


class ErrorStop(Exception):
    pass


class Lexer:

    def __init__(self, depth_limit=DEPTH_LIMIT):
        if not 1 <= depth_limit <= 256:
            raise ValueError("depth limit %d outside 1..256" % depth_limit)
        self.depth_limit = depth_limit
        self.tokens = []
        self.stack = []
        self.state = VALUE
        self.scalar = None
        self.start = 0
        self.error = None
        self.closed_at = None
        self.length = 0

    def emit(self, kind, flags, offset, value):
        self.tokens.append(Token(kind, flags, offset & OFFSET_MASK, value))

    def fail(self, error_class, offset):
        self.emit(TYPE_ERROR, error_class, offset, 0)
        self.error = error_class
        raise ErrorStop()

    def feed(self, data):
        for byte in data:
            if self.error is not None:
                return
            try:
                self.step(byte, self.length)
            except ErrorStop:
                pass
            self.length += 1

    def finish(self):
        if self.error is not None:
            return self.tape()
        end = self.length
        try:
            self.end_scalar(end)
            if self.state != DONE:
                # the error token takes the place of a closing token from the last byte, so that no byte gives three
                if self.closed_at == end - 1 and self.stack:
                    self.tokens.pop()
                self.fail(ERR_TRUNCATED, end)
        except ErrorStop:
            pass
        return self.tape()

    def framing(self, offset):
        if self.error is None:
            try:
                self.fail(ERR_FRAMING, offset)
            except ErrorStop:
                pass
        return self.tape()

    def tape(self):
        tokens = list(self.tokens)
        if tokens:
            final = tokens[-1]
            tokens[-1] = final._replace(flags=final.flags | FLAG_LAST)
        return tokens

    # record end inside a scalar

    def end_scalar(self, end):
        if self.scalar == "string":
            self.fail(ERR_TRUNCATED, end)
        elif self.scalar == "literal":
            if self.literal_position < len(self.literal_text):
                self.fail(ERR_TRUNCATED, end)
            self.end_literal(end)
        elif self.scalar == "number":
            if self.number_state not in NUMBER_ENDS:
                self.fail(ERR_NUMBER, end)
            self.end_number(end)

    def value_done(self):
        self.scalar = None
        self.state = DONE if not self.stack else AFTER

    # one byte

    def step(self, byte, offset):
        self.closed_at = None
        if self.scalar == "string":
            self.string_byte(byte, offset)
            return
        if self.scalar == "number":
            if self.number_byte(byte, offset):
                return
        elif self.scalar == "literal":
            if self.literal_byte(byte, offset):
                return
        self.structural_byte(byte, offset)

    def structural_byte(self, byte, offset):
        if byte in WHITESPACE:
            return
        state = self.state
        if state in (VALUE, ARRAY_FIRST):
            if state == ARRAY_FIRST and byte == ord("]"):
                self.close(byte, offset)
            else:
                self.start_value(byte, offset)
        elif state in (OBJECT_FIRST, KEY):
            if byte == ord('"'):
                self.start_string(offset, key=True)
            elif state == OBJECT_FIRST and byte == ord("}"):
                self.close(byte, offset)
            else:
                self.fail(ERR_SYNTAX, offset)
        elif state == COLON:
            if byte != ord(":"):
                self.fail(ERR_SYNTAX, offset)
            self.state = VALUE
        elif state == AFTER:
            if byte == ord(","):
                self.state = VALUE if self.stack[-1][0] == TYPE_ARR_OPEN else KEY
            elif byte in b"]}":
                self.close(byte, offset)
            else:
                self.fail(ERR_SYNTAX, offset)
        else:
            self.fail(ERR_SYNTAX, offset)

    def start_value(self, byte, offset):
        if byte in b"[{":
            if len(self.stack) >= self.depth_limit:
                self.fail(ERR_DEPTH, offset)
            kind = TYPE_ARR_OPEN if byte == ord("[") else TYPE_OBJ_OPEN
            self.stack.append((kind, len(self.tokens)))
            self.emit(kind, 0, offset, 1)
            self.state = ARRAY_FIRST if kind == TYPE_ARR_OPEN else OBJECT_FIRST
        elif byte == ord('"'):
            self.start_string(offset, key=False)
        elif byte == ord("-") or byte in DIGITS:
            self.scalar = "number"
            self.start = offset
            self.number_flags = 0
            if byte == ord("-"):
                self.number_flags = FLAG_MINUS
                self.number_state = NUM_MINUS
            else:
                self.number_state = NUM_ZERO if byte == ord("0") else NUM_INT
        elif byte in LITERALS:
            self.scalar = "literal"
            self.start = offset
            self.literal_text, self.literal_kind = LITERALS[byte]
            self.literal_position = 1
        else:
            self.fail(ERR_SYNTAX, offset)

    def close(self, byte, offset):
        kind = TYPE_ARR_OPEN if byte == ord("]") else TYPE_OBJ_OPEN
        if not self.stack or self.stack[-1][0] != kind:
            self.fail(ERR_SYNTAX, offset)
        _, open_index = self.stack.pop()
        self.emit(kind + 1, 0, offset, open_index & INDEX_MASK)
        self.closed_at = offset
        self.value_done()

    # strings

    def start_string(self, offset, key):
        self.scalar = "string"
        self.start = offset
        self.string_key = key
        self.escape = 0
        self.utf8_left = 0
        self.utf8_low = 0x80
        self.utf8_high = 0xBF

    def string_byte(self, byte, offset):
        if self.utf8_left:
            if not self.utf8_low <= byte <= self.utf8_high:
                self.fail(ERR_UTF8, offset)
            self.utf8_left -= 1
            self.utf8_low = 0x80
            self.utf8_high = 0xBF
            return

        # escape then hex digits, escape counts 1 after the backslash and 2..5 for the hex digits
        if self.escape == 1:
            if byte == ord("u"):
                self.escape = 2
            elif byte in ESCAPES:
                self.escape = 0
            else:
                self.fail(ERR_STRING, offset)
            return
        if self.escape:
            if byte not in HEX_DIGITS:
                self.fail(ERR_STRING, offset)
            self.escape = 0 if self.escape == 5 else self.escape + 1
            return

        if byte == ord('"'):
            flags = FLAG_KEY if self.string_key else 0
            self.emit(TYPE_STRING, flags, self.start, offset + 1 - self.start)
            if self.string_key:
                self.scalar = None
                self.state = COLON
            else:
                self.value_done()
        elif byte == ord("\\"):
            self.escape = 1
        elif byte < 0x20:
            self.fail(ERR_STRING, offset)
        elif byte >= 0x80:
            self.utf8_lead(byte, offset)

    def utf8_lead(self, byte, offset):
        if 0xC2 <= byte <= 0xDF:
            self.utf8_left = 1
        elif 0xE0 <= byte <= 0xEF:
            self.utf8_left = 2
            if byte == 0xE0:
                self.utf8_low = 0xA0
            elif byte == 0xED:
                self.utf8_high = 0x9F
        elif 0xF0 <= byte <= 0xF4:
            self.utf8_left = 3
            if byte == 0xF0:
                self.utf8_low = 0x90
            elif byte == 0xF4:
                self.utf8_high = 0x8F
        else:
            self.fail(ERR_UTF8, offset)

    # numbers, returns False when the byte ends the number and must be lexed again

    def number_byte(self, byte, offset):
        state = self.number_state
        digit = byte in DIGITS
        if state == NUM_MINUS:
            if not digit:
                self.fail(ERR_NUMBER, offset)
            self.number_state = NUM_ZERO if byte == ord("0") else NUM_INT
            return True
        if state in (NUM_DOT, NUM_E_SIGN):
            if not digit:
                self.fail(ERR_NUMBER, offset)
            self.number_state = NUM_FRAC if state == NUM_DOT else NUM_EXP
            return True
        if state == NUM_E:
            if byte in b"+-":
                self.number_state = NUM_E_SIGN
            elif digit:
                self.number_state = NUM_EXP
            else:
                self.fail(ERR_NUMBER, offset)
            return True
        if digit:
            if state == NUM_ZERO:
                self.fail(ERR_NUMBER, offset)
            return True
        if byte == ord(".") and state in (NUM_ZERO, NUM_INT):
            self.number_state = NUM_DOT
            self.number_flags |= FLAG_FRACTION
            return True
        if byte in b"eE" and state != NUM_EXP:
            self.number_state = NUM_E
            self.number_flags |= FLAG_EXPONENT
            return True
        if byte in WHITESPACE or byte in b",]}":
            self.end_number(offset)
            return False
        self.fail(ERR_NUMBER, offset)

    def end_number(self, end):
        self.emit(TYPE_NUMBER, self.number_flags, self.start, end - self.start)
        self.value_done()

    # literals

    def literal_byte(self, byte, offset):
        text = self.literal_text
        if self.literal_position < len(text):
            if byte != text[self.literal_position]:
                self.fail(ERR_SYNTAX, offset)
            self.literal_position += 1
            return True
        if byte in WHITESPACE or byte in b",]}":
            self.end_literal(offset)
            return False
        self.fail(ERR_SYNTAX, offset)

    def end_literal(self, end):
        self.emit(self.literal_kind, 0, self.start, len(self.literal_text))
        self.value_done()


def lex(data, depth_limit=DEPTH_LIMIT, framing_offset=None):
    lexer = Lexer(depth_limit)
    if framing_offset is None:
        lexer.feed(data)
        return lexer.finish()
    lexer.feed(data[:framing_offset])
    return lexer.framing(framing_offset)


def describe(tape):
    return "\n".join("%4d  %016x  %s" % (index, token.encode(), token) for index, token in enumerate(tape))
