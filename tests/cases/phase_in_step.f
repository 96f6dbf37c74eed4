+first_edge=11
+pin_release_edge=8
+logic_release_edge=10
