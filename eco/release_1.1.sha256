922b15541b099a15954bbb904b703027123411ae0d3128936404f1c22e4e9c97  build/eco/final.def
c89e3d2bb93b43b6a117e987195633b70f7c1b9f65aa3636f19ad63d3f66db7c  build/eco/final.v
