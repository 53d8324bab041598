diff -ruN a/model/l2s_model.py b/model/l2s_model.py
--- a/model/l2s_model.py
+++ b/model/l2s_model.py
@@ -22,7 +22,7 @@
 
 OP_READ, OP_WRITE, OP_CONFIG, OP_RESERVED = 0, 1, 2, 3
 ST_DATA, ST_ACK, ST_DONE, ST_ERROR = 0, 1, 2, 3
-CFG_OWN_CHIPLET, CFG_EPOCH, CFG_SEEDS, CFG_WAY_DISABLE, CFG_WALK_START = 0, 1, 2, 3, 4
+CFG_OWN_CHIPLET, CFG_EPOCH, CFG_SEEDS, CFG_WAY_DISABLE, CFG_WALK_START, CFG_FILTER_OFF = 0, 1, 2, 3, 4, 5
 OUT_READ, OUT_WRITE, OUT_DATA = 0, 1, 2
 IN_READ, IN_WRITE, IN_FILL, IN_RESERVED = 0, 1, 2, 3
 VC_SLICE, VC_RSP, VC_MEMORY = 0, 1, 2
@@ -224,6 +224,8 @@
         self.walks = 0
         self.walk_settled = True
         self.early_misses = {}
+        self.filter_off = False
+        self.clear_all = None
 
     def notice_reset(self, held):
         for bloom in self.filters:
@@ -358,7 +360,7 @@
         else:
             bloom.clear(self.seeds)
             bloom.open = True
-            bloom.trusted = True
+            bloom.trusted = not self.filter_off
         pending, self.deferred_notices = self.deferred_notices, []
         for line, notice_parity in pending:
             self.notice(line, notice_parity)
@@ -379,6 +381,7 @@
         bloom = self.filters[parity]
         down = self.notice_in_reset or self.notice_restarting
         clear_all = (not bloom.trusted) or down
+        self.clear_all = clear_all
         self.reset_since_walk = False
         if not down:
             bloom.open = False
@@ -419,6 +422,14 @@
             miss.deliver_only = True
         self.epoch = epoch
 
+    def set_filter_off(self, value):
+        # Applied once the walk and its closing clear are over, so the clear follows the old bit
+        self.finish_reopen()
+        self.settle_walk()
+        for bloom in self.filters:
+            bloom.trusted = False
+        self.filter_off = value
+
     def clear_disabled(self):
         for state in self.sets:
             if state.uncertain:
@@ -682,6 +693,13 @@
     def random_seeds(self):
         return [self.rng.getrandbits(29) for _ in range(12)]
 
+    def filter_off(self, ident, value, noise=True):
+        payload = CFG_FILTER_OFF | (int(value) << 8)
+        if noise:
+            payload |= (self.rng.getrandbits(4) << 4) | (self.rng.getrandbits(7) << 9) | (self.rng.getrandbits(400) << 16)
+        self.config(ident, payload)
+        self.model.set_filter_off(bool(value))
+
     def disable_ways(self, ident, mask):
         self.config(ident, CFG_WAY_DISABLE | (mask << 8))
         self.model.finish_reopen()
@@ -1274,7 +1292,8 @@
 
     writer.mark("reserved op and config kinds")
     writer.reserved_op(ids(), line)
-    for kind in (5, 6, 9, 15):
+    writer.filter_off(ids(), 0, noise=False)
+    for kind in (6, 9, 15):
         writer.bad_config(ids(), kind)
     writer.wait()
 
@@ -1427,6 +1446,180 @@
     writer.emit(CMD_OWN, c=own)
     writer.wait()
 
+    cases_filter_off(writer, ids, used)
+
+
+# ============================================================================
+# Cases: filter off
+# ============================================================================
+
+
+def lone_lines(writer, used, homes):
+    """One line for each home given, each alone in a set, so that each is installed in way 0."""
+    taken = set()
+    lines = []
+    for home in homes:
+        set_index = fresh_set(writer)
+        while set_index in taken:
+            set_index = fresh_set(writer)
+        taken.add(set_index)
+        lines.append((writer.line(fresh_tag(writer, used), set_index), home))
+    return lines
+
+
+def lose_notices(writer, lines):
+    """Writes elsewhere to replicas whose notices the link drops."""
+    for line, home in lines:
+        if home == writer.own_chiplet:
+            raise ModelError("a home line is written elsewhere only through its home slice")
+        writer.other_write(line, FULL_MASK, random_line(writer.rng))
+
+
+def walk_checked(writer, ids, clear_all):
+    walk_now(writer, ids)
+    if writer.model.clear_all != clear_all:
+        raise ModelError(f"walk {writer.model.walks} is {'not ' if clear_all else ''}a clear-all walk")
+
+
+def walks_with_lost_notices(writer, ids, lines, replicas, plan):
+    """One walk for each entry of plan (True for a clear-all walk), each after lost notices of the replicas."""
+    for clear_all in plan:
+        lose_notices(writer, replicas)
+        walk_checked(writer, ids, clear_all)
+        read_all(writer, ids, lines)
+
+
+def restart(writer, ids, filter_off):
+    """Restart sequence after a core reset, with or without FILTER_OFF set."""
+    writer.own(ids(), writer.own_chiplet)
+    writer.set_epoch(ids(), writer.rng.randrange(64))
+    writer.set_seeds(ids(), writer.random_seeds())
+    if filter_off:
+        writer.filter_off(ids(), 1)
+    writer.wait()
+
+
+def cases_filter_off(writer, ids, used):
+    own = writer.own_chiplet
+    homes = [other_chiplet(writer, own) for _ in range(8)] + [own, own]
+    lines = lone_lines(writer, used, homes)
+    replicas = lines[:3]
+
+    writer.mark("FILTER_OFF answers DONE, kinds 6 to 15 ERROR")
+    writer.filter_off(ids(), 0)
+    for kind in range(6, 16):
+        writer.bad_config(ids(), kind)
+    writer.wait()
+
+    # A lost notice with the bit clear leaves a stale replica, as a trusted filter allows
+    writer.mark("FILTER_OFF clear: a replica whose notice is lost is kept")
+    two_walks(writer, ids)
+    read_all(writer, ids, lines)
+    lose_notices(writer, replicas[:2])
+    writer.other_write(replicas[2][0], FULL_MASK, random_line(writer.rng))
+    writer.notice(replicas[2][0], writer.model.epoch & 1)
+    writer.wait()
+    walk_checked(writer, ids, False)
+    read_all(writer, ids, lines)
+
+    writer.mark("FILTER_OFF clear sent with the bit clear: two clear-all walks, then a normal walk")
+    writer.filter_off(ids(), 0)
+    writer.wait()
+    walks_with_lost_notices(writer, ids, lines, [], [True, True, False])
+
+    writer.mark("FILTER_OFF set: every walk invalidates replicas whose notices are lost")
+    writer.filter_off(ids(), 1)
+    writer.wait()
+    walks_with_lost_notices(writer, ids, lines, replicas, [True] * 4)
+
+    # Half of the reads right behind WALK_START, half past the freeze acknowledge
+    writer.mark("FILTER_OFF set: reads ahead of the walker miss")
+    lose_notices(writer, replicas)
+    writer.walk_start(ids())
+    for line, home in lines[:5]:
+        writer.read(ids(), line, home)
+    writer.delay(40)
+    for line, home in lines[5:]:
+        writer.read(ids(), line, home)
+    writer.wait()
+    if not writer.model.clear_all:
+        raise ModelError("walk with the filter off is not a clear-all walk")
+
+    writer.mark("FILTER_OFF cleared: two clear-all walks, then a normal walk")
+    writer.filter_off(ids(), 0)
+    writer.wait()
+    walks_with_lost_notices(writer, ids, lines, [], [True, True])
+    writer.other_write(replicas[0][0], FULL_MASK, random_line(writer.rng))
+    writer.notice(replicas[0][0], writer.model.epoch & 1)
+    writer.wait()
+    walk_checked(writer, ids, False)
+    read_all(writer, ids, lines)
+
+    # The walk and its closing clear follow the bit as it was before the packet
+    writer.mark("FILTER_OFF set behind WALK_START: the walk keeps, the next walk clears")
+    writer.walk_start(ids())
+    writer.filter_off(ids(), 1)
+    read_all(writer, ids, lines)
+    if writer.model.clear_all:
+        raise ModelError("walk ahead of FILTER_OFF is a clear-all walk")
+    walks_with_lost_notices(writer, ids, lines, replicas, [True])
+
+    writer.mark("FILTER_OFF cleared behind WALK_START: that walk and the next two clear")
+    writer.walk_start(ids())
+    writer.filter_off(ids(), 0)
+    read_all(writer, ids, lines)
+    walks_with_lost_notices(writer, ids, lines, [], [True, True, False])
+
+    # FILTER_OFF right behind the walk's DONE, while the closing clear still runs
+    writer.mark("FILTER_OFF cleared while the closing clear is pending")
+    writer.filter_off(ids(), 1)
+    writer.wait()
+    walks_with_lost_notices(writer, ids, lines, replicas, [True])
+    writer.walk_start(ids())
+    writer.wait(quiet=0)
+    writer.filter_off(ids(), 0)
+    read_all(writer, ids, lines)
+    walks_with_lost_notices(writer, ids, lines, [], [True, True, False])
+
+    writer.mark("FILTER_OFF behind WAY_DISABLE waits for the clear walk")
+    writer.disable_ways(ids(), 0x1)
+    writer.filter_off(ids(), 1)
+    read_all(writer, ids, lines)
+    writer.disable_ways(ids(), 0x0)
+    writer.wait()
+    read_all(writer, ids, lines)
+    walks_with_lost_notices(writer, ids, lines, replicas, [True])
+
+    writer.mark("EPOCH and FILTER_OFF in either order")
+    writer.set_epoch(ids(), writer.model.epoch)
+    writer.filter_off(ids(), 0)
+    writer.wait()
+    walks_with_lost_notices(writer, ids, lines, [], [True, True, False])
+    writer.filter_off(ids(), 1)
+    writer.set_epoch(ids(), writer.model.epoch)
+    writer.wait()
+    walks_with_lost_notices(writer, ids, lines, replicas, [True] * 3)
+
+    writer.mark("notice reset keeps FILTER_OFF")
+    writer.reset_notice(cycles=8)
+    writer.delay(200)
+    walks_with_lost_notices(writer, ids, lines, replicas, [True] * 3)
+
+    # The system omits FILTER_OFF after the reset while the link still drops notices
+    writer.mark("core reset clears FILTER_OFF: the third walk trusts its filter again")
+    writer.reset_core()
+    restart(writer, ids, filter_off=False)
+    read_all(writer, ids, lines)
+    walks_with_lost_notices(writer, ids, lines, replicas, [True, True, False])
+
+    writer.mark("core reset with FILTER_OFF in the restart sequence: every walk clears")
+    writer.reset_core()
+    restart(writer, ids, filter_off=True)
+    read_all(writer, ids, lines)
+    walks_with_lost_notices(writer, ids, lines, replicas, [True] * 4)
+    writer.filter_off(ids(), 0)
+    two_walks(writer, ids)
+
 
 # ============================================================================
 # Cases: notices, walks and epochs
