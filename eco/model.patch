diff -ru a/model/pasiphae_model.py b/model/pasiphae_model.py
--- a/model/pasiphae_model.py
+++ b/model/pasiphae_model.py
@@ -68,6 +68,7 @@
 DEP = 0x0100
 
 ID_VALUE = 0x50414331
+REVISION = 1
 COUNTER_MAX = MASK32
 
 # table operations
@@ -342,7 +343,7 @@
         if address == ID:
             return ID_VALUE
         if address == CAPS:
-            return self.lanes
+            return REVISION << 8 | self.lanes
         if address == DEFAULT_ACTION:
             return self.default_action
         if address == ERROR_ACTION:
@@ -593,13 +594,14 @@
             errors.append(DEPENDENT_BASE)
         if errors:
             return Result(1, min(errors), self.error_action, error=True)
-        hits = [(candidate.priority, 512 * s + candidate.leaf, candidate.action)
+        # on equal priority the dependent array wins, and among the sets the lower index
+        hits = [(candidate.priority, 0, 512 * s + candidate.leaf, candidate.action)
                 for s, candidate in enumerate(candidates) if candidate.hit]
         if dependent.hit:
-            hits.append((dependent.priority, DEPENDENT_BASE + dependent.entry, dependent.action))
+            hits.append((dependent.priority, 1, DEPENDENT_BASE + dependent.entry, dependent.action))
         if not hits:
             return Result(0, 0, self.default_action)
-        _, index, action = max(hits, key=lambda hit: (hit[0], -hit[1]))
+        _, _, index, action = max(hits, key=lambda hit: (hit[0], hit[1], -hit[2]))
         return Result(1, index, action)
 
     def cycle(self, keys):
