# Stitchbird-SSM engine and L2 model

import ssm_model as model

CTRL_ENABLE = 1
CTRL_RESIDENT = 2
ADDRESS_MASK = 0xFFFFFFFF


class Engine:
    """Engine memories and registers over an L2 of 256-bit beats, keyed by beat index."""

    def __init__(self, l2, lanes=model.LANES):
        self.l2 = l2
        self.lanes = lanes
        self.ctrl = CTRL_ENABLE
        self.ctx_base = 0
        self.ctx_stride = 0x20000
        self.held = None
        self.dirty = False
        self.state = None
        self.history = None
        self.passes = 0
        self.beats_written = 0

    # registers

    def write_ctrl(self, value):
        self.ctrl = value & 3

    def write_ctx_base(self, value):
        self.ctx_base = value & 0xFFFFFFE0

    def write_ctx_stride(self, value):
        self.ctx_stride = value & 0xFFFFFFE0

    # L2 images

    def first_beat(self, context, offset):
        return (((self.ctx_base + context * self.ctx_stride) & ADDRESS_MASK) + offset) // 32

    def read_beats(self, context, offset, count):
        first = self.first_beat(context, offset)
        return [self.l2.get(first + index, 0) for index in range(count)]

    def write_beats(self, context, offset, beats):
        first = self.first_beat(context, offset)
        for index, beat in enumerate(beats):
            self.l2[first + index] = beat
        self.beats_written += len(beats)

    def read_context(self, context):
        state = []
        for head in range(model.HEADS):
            beats = self.read_beats(context, model.STATE_OFFSET + head * model.HEAD_STRIDE, model.STATE_BEATS)
            state.append(model.decode_state(beats, self.lanes))
        history = model.decode_history(self.read_beats(context, model.HISTORY_OFFSET, model.HISTORY_BEATS))
        return state, history

    def write_context(self, context, state, history):
        for head in range(model.HEADS):
            beats = model.encode_state(state[head], self.lanes)
            self.write_beats(context, model.STATE_OFFSET + head * model.HEAD_STRIDE, beats)
        self.write_beats(context, model.HISTORY_OFFSET, model.encode_history(history))

    def read_params(self, context):
        return model.decode_params(self.read_beats(context, model.PARAM_OFFSET, model.PARAM_BEATS))

    # commands

    def flush(self):
        if self.dirty:
            self.write_context(self.held, self.state, self.history)
            self.dirty = False

    def packet(self, beats):
        """Take one token packet under the current CTRL and give its 32 result beats."""
        packet = model.decode_packet(beats)
        context = packet["context"]
        params = self.read_params(context)

        # resident pass
        if self.ctrl & CTRL_RESIDENT:
            if self.held != context:
                self.flush()
                self.state, self.history = self.read_context(context)
                self.held = context
            self.state, self.history, result = model.run_pass(self.state, self.history, params, packet)
            self.dirty = True
            self.passes += 1
            return result

        # paged pass
        self.flush()
        self.held = None
        state, history = self.read_context(context)
        state, history, result = model.run_pass(state, history, params, packet)
        self.write_context(context, state, history)
        self.passes += 1
        return result
