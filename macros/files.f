macros/fakeregfile_128x64.sv
macros/fakeram_256x64.sv
macros/fakeram7_64x256.sv
macros/fakeram7_256x32.sv
