-y rtl
-y tb/models
+libext+.sv
tests/xcheck/xcheck_tb.sv
