diff -ruN a/constraints/pcl_top.sdc b/constraints/pcl_top.sdc
--- a/constraints/pcl_top.sdc
+++ b/constraints/pcl_top.sdc
@@ -47,7 +47,7 @@
 set_case_analysis $test_value [get_ports {scan_en test_mode}]
 
 # Ports
-set key_inputs [get_ports {key_valid key_data[*] key_tag[*]}]
+set key_inputs [get_ports {key_valid key_data[*] key_tag[*] key_parity[*]}]
 set result_outputs [get_ports {result_valid result_hit result_error result_rule[*] result_tag[*]}]
 set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
 set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
