73702b00fa4d4c5ecbd95ad45034a1961633491d3208b63023d8f612dcb3e516  build/layout/vmg_final.def
