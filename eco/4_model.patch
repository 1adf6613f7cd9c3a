diff -ruN a/model/pbuf_model.py b/model/pbuf_model.py
--- a/model/pbuf_model.py
+++ b/model/pbuf_model.py
@@ -283,6 +283,216 @@
                    if epoch is None or state.epoch == epoch)
 
 
+# Control registers
+
+MASK32 = (1 << 32) - 1
+BLOCK_ID = 0x50425546
+
+REG_ID = 0x00
+REG_CONTROL = 0x04
+REG_STATUS = 0x08
+REG_SCRATCH = 0x0C
+REG_CELLS_IN = 0x10
+REG_CELLS_DROPPED = 0x14
+REG_CELLS_OUT = 0x18
+REG_LOCK_LOSSES = 0x1C
+REG_LANE = 0x20
+REG_IRQ_STATUS = 0x40
+REG_IRQ_ENABLE = 0x44
+REG_UNMAPPED = 0x48
+COUNTERS = (REG_CELLS_IN, REG_CELLS_DROPPED, REG_CELLS_OUT, REG_LOCK_LOSSES)
+
+IRQ_CELL_DROPPED = 1 << 0
+IRQ_LOCK_LOST = 1 << 1
+IRQ_CORE_RESET = 1 << 2
+IRQ_LANE_SHIFT = 8
+IRQ_BITS = 0xFF07
+IRQ_RESET = IRQ_CORE_RESET
+
+
+def reg_lane(lane):
+    return REG_LANE + 4 * lane
+
+
+def irq_lane_overflow(lane):
+    return 1 << (IRQ_LANE_SHIFT + lane)
+
+
+# The model drives irq as the level |(IRQ_STATUS & IRQ_ENABLE) at once. The
+# block's irq may lag it by at most these (core cycles, hclk cycles).
+IRQ_BOUNDS = {
+    "event": (1, 3),
+    "write": (0, 1),
+    "core_reset": (4, 3),
+    "ahb_reset_assert": (0, 3),
+    "ahb_reset_release": (0, 6),
+}
+
+
+def irq_bound_ns(kind, core_period, hclk_period):
+    core_cycles, hclk_cycles = IRQ_BOUNDS[kind]
+    return core_cycles * core_period + hclk_cycles * hclk_period
+
+
+def decode(address, size=2):
+    """Register offset of a transfer, or None where it gets an ERROR response."""
+    offset = address & 0xFF
+    if size != 2 or offset & 3 or offset >= REG_UNMAPPED:
+        return None
+    return offset
+
+
+class ControlRegisters:
+    """Register map of the control port, one step per core cycle.
+
+    cycle() is a core cycle with its events, and access() is a transfer
+    performed in one core cycle, together with that cycle's events.
+    markers and overflows are lane masks.
+    """
+
+    def __init__(self):
+        self.locked = False
+        self.lane_held = 0
+        self.lane_in_reset = 0
+        self.table_clearing = False
+        self.core_in_reset = False
+        self.ahb_in_reset = False
+        self.hrdata = 0
+        self.assert_core_reset()
+        self.release_core_reset()
+
+    # Resets
+
+    def assert_core_reset(self):
+        self.core_in_reset = True
+        self.locked = False
+        self.rx_enable = 1
+        self.scratch = 0
+        self.counters = dict.fromkeys(COUNTERS, 0)
+        self.markers = [0] * LANES
+        self.overflows = [0] * LANES
+        self.irq_status = IRQ_RESET
+        self.irq_enable = IRQ_RESET
+
+    def release_core_reset(self):
+        self.core_in_reset = False
+
+    def core_reset(self):
+        self.assert_core_reset()
+        self.release_core_reset()
+
+    def assert_ahb_reset(self):
+        self.ahb_in_reset = True
+        self.hrdata = 0
+
+    def release_ahb_reset(self):
+        self.ahb_in_reset = False
+
+    def power_up(self):
+        self.assert_core_reset()
+        self.assert_ahb_reset()
+        self.release_core_reset()
+        self.release_ahb_reset()
+
+    @property
+    def irq(self):
+        if self.ahb_in_reset:
+            return 0
+        return int(self.irq_status & self.irq_enable != 0)
+
+    # Register contents
+
+    def value(self, offset):
+        if offset == REG_ID:
+            return BLOCK_ID
+        if offset == REG_CONTROL:
+            return self.rx_enable
+        if offset == REG_STATUS:
+            return ((int(self.table_clearing) << 24) | (self.lane_in_reset << 16)
+                    | (self.lane_held << 8) | int(self.locked))
+        if offset == REG_SCRATCH:
+            return self.scratch
+        if offset in self.counters:
+            return self.counters[offset]
+        if offset == REG_IRQ_STATUS:
+            return self.irq_status
+        if offset == REG_IRQ_ENABLE:
+            return self.irq_enable
+        lane = (offset - REG_LANE) // 4
+        return (self.overflows[lane] << 16) | self.markers[lane]
+
+    def snapshot(self):
+        return {offset: self.value(offset) for offset in range(0, REG_UNMAPPED, 4)}
+
+    # Core cycle
+
+    def cycle(self, write=None, cell_in=False, cell_dropped=False, cells_out=0,
+              lock_loss=False, markers=0, overflows=0):
+        if self.core_in_reset:
+            return
+        offset, data = write if write else (None, 0)
+
+        # clearing RX_ENABLE in lock is a loss of lock
+        if offset == REG_CONTROL and not data & 1 and self.locked:
+            lock_loss = True
+        if lock_loss:
+            self.locked = False
+
+        # configuration
+        if offset == REG_CONTROL:
+            self.rx_enable = data & 1
+        if offset == REG_SCRATCH:
+            self.scratch = data
+
+        # counters, where a write wins over the event
+        counts = {REG_CELLS_IN: int(cell_in), REG_CELLS_DROPPED: int(cell_dropped),
+                  REG_CELLS_OUT: cells_out, REG_LOCK_LOSSES: int(lock_loss)}
+        for counter, count in counts.items():
+            if offset == counter:
+                self.counters[counter] = data
+            else:
+                self.counters[counter] = (self.counters[counter] + count) & MASK32
+        for lane in range(LANES):
+            if offset == reg_lane(lane):
+                self.markers[lane] = data & 0xFFFF
+                self.overflows[lane] = data >> 16
+            else:
+                self.markers[lane] = (self.markers[lane] + (markers >> lane & 1)) & 0xFFFF
+                self.overflows[lane] = (self.overflows[lane] + (overflows >> lane & 1)) & 0xFFFF
+
+        # interrupt status, where the event wins over a clearing write
+        events = ((IRQ_CELL_DROPPED if cell_dropped else 0)
+                  | (IRQ_LOCK_LOST if lock_loss else 0)
+                  | (overflows << IRQ_LANE_SHIFT))
+        clear = data & IRQ_BITS if offset == REG_IRQ_STATUS else 0
+        self.irq_status = (self.irq_status & ~clear) | events
+        if offset == REG_IRQ_ENABLE:
+            self.irq_enable = data & IRQ_BITS
+
+    # Transfer
+
+    def access(self, address, write=False, data=0, size=2, **events):
+        """Return ("OKAY", read data) or ("ERROR", None); a write reads None."""
+        if self.ahb_in_reset:
+            raise RuntimeError("no transfer starts while hresetn is asserted")
+        offset = decode(address, size)
+        if offset is None or self.core_in_reset:
+            self.cycle(**events)
+            return ("ERROR", None)
+        if write:
+            self.cycle(write=(offset, data & MASK32), **events)
+            return ("OKAY", None)
+        self.hrdata = self.value(offset)
+        self.cycle(**events)
+        return ("OKAY", self.hrdata)
+
+    def read(self, address):
+        return self.access(address)[1]
+
+    def write(self, address, data, **events):
+        return self.access(address, write=True, data=data, **events)[0]
+
+
 # Test vectors
 
 KAT_WORDS = 256
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -267,6 +267,226 @@
     assert checker.outstanding(epoch=1) == 0
 
 
+# Control registers
+
+def booted():
+    regs = m.ControlRegisters()
+    regs.power_up()
+    return regs
+
+
+# one event of each kind, with the status bit that it sets
+IRQ_EVENTS = [
+    ({"cell_dropped": True}, 0x0001),
+    ({"lock_loss": True}, 0x0002),
+    ({"overflows": 1 << 0}, 0x0100),
+    ({"overflows": 1 << 5}, 0x2000),
+    ({"overflows": 1 << 7}, 0x8000),
+]
+
+
+def test_register_reset_values():
+    regs = booted()
+    expected = dict.fromkeys(range(0, m.REG_UNMAPPED, 4), 0)
+    expected.update({m.REG_ID: 0x5042_5546, m.REG_CONTROL: 1,
+                     m.REG_IRQ_STATUS: 0x4, m.REG_IRQ_ENABLE: 0x4})
+    read = {offset: regs.read(offset) for offset in expected}
+    print("reset values:", {hex(offset): hex(value) for offset, value in read.items()})
+    assert read == expected
+    assert regs.irq == 1
+
+
+def test_counters_count_and_wrap():
+    regs = booted()
+    regs.write(m.REG_CELLS_OUT, m.MASK32 - 1)
+    regs.write(m.reg_lane(2), 0xFFFF_FFFF)
+    regs.cycle(cells_out=4, markers=1 << 2, overflows=1 << 2)
+    assert regs.read(m.REG_CELLS_OUT) == 2
+    assert regs.read(m.reg_lane(2)) == 0
+    regs.write(m.REG_ID, 0)
+    regs.write(m.REG_STATUS, m.MASK32)
+    assert regs.read(m.REG_ID) == m.BLOCK_ID
+    assert regs.read(m.REG_STATUS) == 0
+
+
+@pytest.mark.parametrize("enabled", [False, True])
+@pytest.mark.parametrize("events, bit", IRQ_EVENTS)
+def test_event_sets_status_bit(events, bit, enabled):
+    regs = booted()
+    regs.write(m.REG_IRQ_STATUS, m.IRQ_CORE_RESET)
+    regs.write(m.REG_IRQ_ENABLE, bit if enabled else m.IRQ_BITS & ~bit)
+    assert regs.irq == 0
+    regs.cycle(**events)
+    print(f"event {events}: IRQ_STATUS {regs.read(m.REG_IRQ_STATUS):#06x}, irq {regs.irq}")
+    assert regs.read(m.REG_IRQ_STATUS) == bit
+    assert regs.irq == int(enabled)
+
+
+def test_status_write_one_to_clear():
+    regs = booted()
+    regs.write(m.REG_IRQ_ENABLE, m.MASK32)
+    assert regs.read(m.REG_IRQ_ENABLE) == m.IRQ_BITS
+    regs.cycle(cell_dropped=True, lock_loss=True, overflows=0xFF)
+    assert regs.read(m.REG_IRQ_STATUS) == m.IRQ_BITS
+
+    # zeros leave every bit, and bits outside the map are ignored
+    regs.write(m.REG_IRQ_STATUS, 0)
+    regs.write(m.REG_IRQ_STATUS, ~m.IRQ_BITS & m.MASK32)
+    assert regs.read(m.REG_IRQ_STATUS) == m.IRQ_BITS
+
+    # a one clears its own bit only
+    regs.write(m.REG_IRQ_STATUS, m.IRQ_LOCK_LOST | m.irq_lane_overflow(3))
+    assert regs.read(m.REG_IRQ_STATUS) == m.IRQ_BITS & ~(m.IRQ_LOCK_LOST | m.irq_lane_overflow(3))
+    assert regs.irq == 1
+
+    # neither an enable write nor a counter write touches the status
+    regs.write(m.REG_IRQ_ENABLE, 0)
+    regs.write(m.REG_CELLS_DROPPED, 0)
+    assert regs.irq == 0
+    regs.write(m.REG_IRQ_STATUS, m.MASK32)
+    assert regs.read(m.REG_IRQ_STATUS) == 0
+
+
+@pytest.mark.parametrize("events, bit", IRQ_EVENTS)
+def test_clearing_write_and_event_in_one_cycle(events, bit):
+    regs = booted()
+    regs.write(m.REG_IRQ_ENABLE, bit)
+    regs.cycle(**events)
+    regs.write(m.REG_IRQ_STATUS, bit | m.IRQ_CORE_RESET, **events)
+    assert regs.read(m.REG_IRQ_STATUS) == bit
+    assert regs.irq == 1
+
+
+@pytest.mark.parametrize("counter, events, bit", [
+    (m.REG_CELLS_DROPPED, {"cell_dropped": True}, m.IRQ_CELL_DROPPED),
+    (m.REG_LOCK_LOSSES, {"lock_loss": True}, m.IRQ_LOCK_LOST),
+    (m.reg_lane(6), {"overflows": 1 << 6}, m.irq_lane_overflow(6)),
+])
+def test_counter_write_and_event_in_one_cycle(counter, events, bit):
+    regs = booted()
+    regs.write(m.REG_IRQ_STATUS, m.IRQ_CORE_RESET)
+    regs.write(m.REG_IRQ_ENABLE, bit)
+    regs.write(counter, 0x0005_0009, **events)
+    assert regs.read(counter) == 0x0005_0009
+    assert regs.read(m.REG_IRQ_STATUS) == bit
+    assert regs.irq == 1
+
+    # later events count from the written value
+    regs.cycle(**events)
+    assert regs.read(counter) == (0x0006_0009 if counter == m.reg_lane(6) else 0x0005_000A)
+
+
+def test_rx_enable_cleared_in_lock_is_a_lock_loss():
+    regs = booted()
+    regs.write(m.REG_IRQ_STATUS, m.IRQ_CORE_RESET)
+    regs.write(m.REG_IRQ_ENABLE, m.IRQ_LOCK_LOST)
+    regs.locked = True
+    regs.write(m.REG_CONTROL, 0)
+    assert regs.read(m.REG_STATUS) & 1 == 0
+    assert regs.read(m.REG_LOCK_LOSSES) == 1
+    assert regs.read(m.REG_IRQ_STATUS) == m.IRQ_LOCK_LOST
+    assert regs.irq == 1
+
+    # out of lock it is no loss
+    regs.write(m.REG_IRQ_STATUS, m.IRQ_LOCK_LOST)
+    regs.write(m.REG_CONTROL, 1)
+    regs.write(m.REG_CONTROL, 0)
+    assert regs.read(m.REG_LOCK_LOSSES) == 1
+    assert regs.read(m.REG_IRQ_STATUS) == 0
+
+
+def test_core_reset_alone():
+    regs = booted()
+    regs.write(m.REG_IRQ_STATUS, m.IRQ_CORE_RESET)
+    regs.write(m.REG_IRQ_ENABLE, m.IRQ_BITS & ~m.IRQ_CORE_RESET)
+    regs.cycle(cell_in=True, cell_dropped=True, lock_loss=True, markers=0x81, overflows=0x81)
+    regs.write(m.REG_SCRATCH, 0x1234)
+    regs.write(m.REG_CONTROL, 0)
+
+    # the AHB side keeps running and sees irq high through the reset
+    regs.assert_core_reset()
+    assert regs.irq == 1
+    assert regs.access(m.REG_IRQ_STATUS) == ("ERROR", None)
+    regs.release_core_reset()
+    print("after core reset:", {hex(offset): hex(value) for offset, value in regs.snapshot().items()})
+    assert regs.read(m.REG_IRQ_STATUS) == m.IRQ_CORE_RESET
+    assert regs.read(m.REG_IRQ_ENABLE) == m.IRQ_CORE_RESET
+    assert regs.read(m.REG_CONTROL) == 1
+    assert all(regs.read(offset) == 0 for offset in range(m.REG_SCRATCH, m.REG_IRQ_STATUS, 4))
+    assert regs.irq == 1
+
+    # boot clears bit 2
+    regs.write(m.REG_IRQ_STATUS, m.IRQ_CORE_RESET)
+    assert regs.irq == 0
+
+
+def test_ahb_reset_alone():
+    regs = booted()
+    regs.write(m.REG_IRQ_STATUS, m.IRQ_CORE_RESET)
+    regs.write(m.REG_IRQ_ENABLE, m.IRQ_CELL_DROPPED | m.irq_lane_overflow(1))
+    regs.cycle(cell_dropped=True, overflows=0x03)
+    assert regs.read(m.REG_IRQ_STATUS) == 0x0301
+    before = regs.snapshot()
+
+    # the hclk side clears, the core keeps its status and counts on
+    regs.assert_ahb_reset()
+    assert regs.irq == 0
+    assert regs.hrdata == 0
+    regs.cycle(lock_loss=True)
+    assert regs.irq == 0
+    regs.release_ahb_reset()
+    assert regs.irq == 1
+    after = regs.snapshot()
+    assert after[m.REG_IRQ_STATUS] == before[m.REG_IRQ_STATUS] | m.IRQ_LOCK_LOST
+    assert after[m.REG_IRQ_ENABLE] == before[m.REG_IRQ_ENABLE]
+    assert after[m.REG_CELLS_DROPPED] == before[m.REG_CELLS_DROPPED] == 1
+
+    # no transfer starts during the reset
+    regs.assert_ahb_reset()
+    with pytest.raises(RuntimeError):
+        regs.read(m.REG_IRQ_STATUS)
+
+
+def test_unmapped_offsets_error_without_effect():
+    regs = booted()
+    regs.write(m.REG_IRQ_ENABLE, m.IRQ_BITS)
+    regs.cycle(cell_dropped=True, overflows=0x10)
+    before = regs.snapshot()
+    offsets = list(range(m.REG_UNMAPPED, 0x100, 4))
+    assert offsets[0] == 0x48 and offsets[-1] == 0xFC
+    for offset in offsets:
+        for address in [offset, 0xFFFF_FF00 | offset]:
+            assert regs.access(address, write=True, data=m.MASK32) == ("ERROR", None)
+            assert regs.access(address) == ("ERROR", None)
+    print(f"{len(offsets)} unmapped offsets answered ERROR")
+
+    # other sizes and unaligned addresses
+    for address, size in [(m.REG_IRQ_STATUS, 0), (m.REG_IRQ_STATUS, 1), (m.REG_IRQ_ENABLE, 3),
+                          (m.REG_IRQ_STATUS + 1, 2), (m.REG_IRQ_ENABLE + 2, 2)]:
+        assert regs.access(address, write=True, data=m.MASK32, size=size) == ("ERROR", None)
+    assert regs.snapshot() == before
+
+    # address bits 31:8 are ignored
+    assert regs.read(0xFFFF_FF40) == before[m.REG_IRQ_STATUS]
+    assert regs.write(0xFFFF_FF44, 0) == "OKAY"
+    assert regs.read(m.REG_IRQ_ENABLE) == 0
+
+
+def test_irq_bounds():
+    assert m.IRQ_BOUNDS == {
+        "event": (1, 3),
+        "write": (0, 1),
+        "core_reset": (4, 3),
+        "ahb_reset_assert": (0, 3),
+        "ahb_reset_release": (0, 6),
+    }
+    core_period = 1 / 1.0625
+    hclk_period = 2.0
+    assert m.irq_bound_ns("event", core_period, hclk_period) == pytest.approx(6.941, abs=1e-3)
+    assert m.irq_bound_ns("core_reset", core_period, hclk_period) == pytest.approx(9.765, abs=1e-3)
+    assert m.irq_bound_ns("ahb_reset_release", core_period, hclk_period) == 12.0
+
+
 # Generated vectors
 
 def test_cases_match_the_model(tmp_path):
