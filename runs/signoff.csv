name,figure,value
ame_engine,bench_cycles,7977
ame_engine,synth_cells,108946
ame_top,bench_cycles,7977
