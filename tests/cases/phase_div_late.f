+first_edge=13
+pin_release_edge=8
+logic_release_edge=10
