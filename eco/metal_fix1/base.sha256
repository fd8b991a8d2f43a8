91ce38e7de113505d38089640b97ce4b8627725f7c6e7bd06c8f2125ce96dcb0  build/flow/final/6_final.def
982634ccc45286e939d9630cd497d3aa4a493f42df229cffea0262c799f0ce24  build/revb/7_final.def
