name,figure,value
batch_splitter,bench_first_word_cycles,7
batch_splitter,bench_one_cluster_triangle_batch_cycles,33
batch_splitter,bench_one_cluster_vertex_batch_cycles,24
batch_splitter,bench_triangle_batch_cycles,24
batch_splitter,bench_two_cluster_triangle_batch_cycles,24
batch_splitter,bench_two_cluster_vertex_batch_cycles,12
batch_splitter,bench_vertex_batch_cycles,12
batch_splitter,cell_area_um2,11219
batch_splitter,core_area_um2,29495.9
batch_splitter,die_area_um2,30968.8
batch_splitter,excepted_endpoints,22573
batch_splitter,exceptions,22
batch_splitter,hold_slack_ns,-0.008642
batch_splitter,max_delays_ns,1.176
batch_splitter,period_ns,1.176
batch_splitter,power_mw,57.5863
batch_splitter,setup_slack_ns,0.0318
batch_splitter,synth_cells,55957
batch_splitter,timed_endpoints,53624
batch_splitter,wire_length_um,608639
