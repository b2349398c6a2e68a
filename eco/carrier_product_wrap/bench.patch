Release 2.1, bench runs of the product wrap fix, for both speed grades.

Adds the run wrap_corners to the bench of every design file that lists the
partition's RTL: design.json and designs/mceq_carrier.json read it from
tests/cases, and the speed grade 2 files from tests/cases_sg2. The run writes
every butterfly tap to -2048-2048j and drives input lanes of -128-128j, so each
output lane of every carrier meets one product at the corner from either input
polarization and both products at once. Release 2.0's RTL fails it with 296
mismatches on the soft symbols and adjacent decisions, because the imaginary
part of such a product wraps in 20 bits, and the fixed RTL passes. Apply after
rtl.patch.

--- a/design.json
+++ b/design.json
@@ -72,7 +72,8 @@
       "+test=lms_dfe",
       "+test=ring_burst",
       "+test=valid_gaps",
-      "+test=monitor"
+      "+test=monitor",
+      "+test=wrap_corners"
     ]
   },
   "spec": "doc/spec.rst",
--- a/designs/mceq_carrier.json
+++ b/designs/mceq_carrier.json
@@ -60,7 +60,8 @@
       "+test=lms_dfe",
       "+test=ring_burst",
       "+test=valid_gaps",
-      "+test=monitor"
+      "+test=monitor",
+      "+test=wrap_corners"
     ]
   },
   "spec": "doc/spec.rst",
--- a/designs/mceq_carrier_sg2.json
+++ b/designs/mceq_carrier_sg2.json
@@ -60,7 +60,8 @@
       "+test=lms_dfe +cases=tests/cases_sg2 +period_ns=1.0",
       "+test=ring_burst +cases=tests/cases_sg2 +period_ns=1.0",
       "+test=valid_gaps +cases=tests/cases_sg2 +period_ns=1.0",
-      "+test=monitor +cases=tests/cases_sg2 +period_ns=1.0"
+      "+test=monitor +cases=tests/cases_sg2 +period_ns=1.0",
+      "+test=wrap_corners +cases=tests/cases_sg2 +period_ns=1.0"
     ]
   },
   "spec": "doc/spec.rst",
--- a/designs/mceq_top_sg2.json
+++ b/designs/mceq_top_sg2.json
@@ -72,7 +72,8 @@
       "+test=lms_dfe +cases=tests/cases_sg2 +period_ns=1.0",
       "+test=ring_burst +cases=tests/cases_sg2 +period_ns=1.0",
       "+test=valid_gaps +cases=tests/cases_sg2 +period_ns=1.0",
-      "+test=monitor +cases=tests/cases_sg2 +period_ns=1.0"
+      "+test=monitor +cases=tests/cases_sg2 +period_ns=1.0",
+      "+test=wrap_corners +cases=tests/cases_sg2 +period_ns=1.0"
     ]
   },
   "spec": "doc/spec.rst",
