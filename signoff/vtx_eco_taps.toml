include = ["signoff/vtx.limits.toml", "signoff/vtx.power.toml", "signoff/vtx.design.toml"]
name = "vtx-eco_taps"
design = "build/eco/design.json"
patience = 4

[vars]
stage = "6_final"
variant = "eco_taps"

# The patched copy's RTL, synthesized again, and the ECO's layout
[files]
synth = "build/eco/flow/results/ihp-sg13g2/vtx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/vtx/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/vtx/$variant/6_final.gds"

# FROZEN DESIGN
# The ECO starts from the release 1.0 database as make rebuilds it
[frozen]
start = "build/flow/results/ihp-sg13g2/vtx/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "fill cells under the new cells are removed (eco/taps.tcl lists them in its report); every other fill cell keeps its name and place"
except = [
  "FILLER_224_507", "FILLER_224_505", "FILLER_224_503", "FILLER_224_501", "FILLER_224_499",
  "FILLER_223_447", "FILLER_223_445", "FILLER_223_443", "FILLER_222_517", "FILLER_222_515",
  "FILLER_222_513", "FILLER_222_511", "FILLER_222_509", "FILLER_222_409", "FILLER_222_407",
  "FILLER_222_405", "FILLER_222_403", "FILLER_222_401", "FILLER_221_386", "FILLER_221_384",
  "FILLER_221_382", "FILLER_221_380", "FILLER_221_378", "FILLER_220_605", "FILLER_220_603",
  "FILLER_220_601", "FILLER_220_599", "FILLER_220_597", "FILLER_220_532", "FILLER_220_530",
  "FILLER_220_528", "FILLER_220_526", "FILLER_220_524", "FILLER_220_435", "FILLER_220_433",
  "FILLER_220_431", "FILLER_220_418", "FILLER_220_416", "FILLER_220_414", "FILLER_220_412",
  "FILLER_220_410", "FILLER_219_615", "FILLER_219_613", "FILLER_219_611", "FILLER_219_609",
  "FILLER_219_607", "FILLER_219_602", "FILLER_219_600", "FILLER_219_598", "FILLER_218_642",
  "FILLER_218_640", "FILLER_218_638", "FILLER_218_636", "FILLER_218_634", "FILLER_218_632",
  "FILLER_218_499", "FILLER_218_497", "FILLER_218_495", "FILLER_218_493", "FILLER_218_491",
  "FILLER_218_489", "FILLER_218_385", "FILLER_218_383", "FILLER_218_381", "FILLER_218_379",
  "FILLER_218_377", "FILLER_218_267", "FILLER_218_265", "FILLER_218_263", "FILLER_218_261",
  "FILLER_218_259", "FILLER_218_257", "FILLER_218_178", "FILLER_218_176", "FILLER_218_174",
  "FILLER_217_560", "FILLER_217_558", "FILLER_217_556", "FILLER_217_471", "FILLER_217_469",
  "FILLER_217_467", "FILLER_217_465", "FILLER_217_463", "FILLER_217_447", "FILLER_217_445",
  "FILLER_217_443", "FILLER_217_435", "FILLER_217_433", "FILLER_217_431", "FILLER_217_429",
  "FILLER_217_427", "FILLER_217_350", "FILLER_217_348", "FILLER_217_346", "FILLER_216_496",
  "FILLER_216_494", "FILLER_216_492", "FILLER_216_490", "FILLER_216_488", "FILLER_216_451",
  "FILLER_216_449", "FILLER_216_447", "FILLER_216_445", "FILLER_216_443", "FILLER_216_438",
  "FILLER_216_436", "FILLER_216_434", "FILLER_216_428", "FILLER_216_426", "FILLER_216_424",
  "FILLER_216_422", "FILLER_216_267", "FILLER_216_265", "FILLER_216_263", "FILLER_216_261",
  "FILLER_216_259", "FILLER_215_646", "FILLER_215_644", "FILLER_215_642", "FILLER_215_640",
  "FILLER_215_638", "FILLER_215_499", "FILLER_215_497", "FILLER_215_495", "FILLER_215_493",
  "FILLER_215_491", "FILLER_215_472", "FILLER_215_470", "FILLER_215_468", "FILLER_215_323",
  "FILLER_215_321", "FILLER_215_319", "FILLER_215_317", "FILLER_215_315", "FILLER_215_310",
  "FILLER_215_308", "FILLER_215_306", "FILLER_215_304", "FILLER_215_302", "FILLER_215_300",
  "FILLER_214_468", "FILLER_214_466", "FILLER_214_464", "FILLER_214_462", "FILLER_214_460",
  "FILLER_214_458", "FILLER_214_422", "FILLER_214_420", "FILLER_213_526", "FILLER_213_524",
  "FILLER_213_522", "FILLER_213_500", "FILLER_213_498", "FILLER_213_496", "FILLER_213_447",
  "FILLER_213_445", "FILLER_213_443", "FILLER_212_607", "FILLER_212_605", "FILLER_212_603",
  "FILLER_212_601", "FILLER_212_599", "FILLER_212_597", "FILLER_212_541", "FILLER_212_539",
  "FILLER_212_537", "FILLER_212_325", "FILLER_212_323", "FILLER_212_321", "FILLER_212_319",
  "FILLER_212_317", "FILLER_211_470", "FILLER_211_468", "FILLER_211_462", "FILLER_211_460",
  "FILLER_211_458", "FILLER_211_456", "FILLER_211_454", "FILLER_211_391", "FILLER_211_389",
  "FILLER_211_293", "FILLER_211_291", "FILLER_211_289", "FILLER_211_287", "FILLER_211_285",
  "FILLER_211_283", "FILLER_210_653", "FILLER_210_651", "FILLER_210_649", "FILLER_210_647",
  "FILLER_210_645", "FILLER_210_502", "FILLER_210_500", "FILLER_208_492", "FILLER_208_490",
  "FILLER_208_488", "FILLER_208_486", "FILLER_208_484", "FILLER_208_482", "FILLER_208_480",
  "FILLER_208_478", "FILLER_208_409", "FILLER_208_407", "FILLER_208_405", "FILLER_207_447",
  "FILLER_207_445", "FILLER_207_443", "FILLER_207_419", "FILLER_207_417", "FILLER_207_415",
  "FILLER_207_413", "FILLER_207_411", "FILLER_207_400", "FILLER_207_398", "FILLER_207_396",
  "FILLER_207_394", "FILLER_207_392", "FILLER_207_390", "FILLER_205_498", "FILLER_205_496",
  "FILLER_205_494", "FILLER_205_492", "FILLER_205_468", "FILLER_205_466", "FILLER_205_464",
  "FILLER_205_462", "FILLER_205_460", "FILLER_204_498", "FILLER_204_496", "FILLER_204_494",
  "FILLER_204_492", "FILLER_204_490", "FILLER_204_483", "FILLER_204_481", "FILLER_204_479",
  "FILLER_204_477", "FILLER_204_475", "FILLER_204_473", "FILLER_203_457", "FILLER_203_455",
  "FILLER_203_453", "FILLER_203_451", "FILLER_203_449", "FILLER_203_447", "FILLER_203_445",
  "FILLER_203_443", "FILLER_203_438", "FILLER_203_436", "FILLER_203_434", "FILLER_202_502",
  "FILLER_202_500", "FILLER_202_498", "FILLER_202_496", "FILLER_202_494", "FILLER_202_405",
  "FILLER_202_403", "FILLER_202_401", "FILLER_202_399", "FILLER_202_397", "FILLER_202_395",
  "FILLER_199_481", "FILLER_199_479", "FILLER_199_477", "FILLER_199_475", "FILLER_199_473",
  "FILLER_199_471"
]

# ECO TARGETS
# At most 1% of the design's cells added, none moved, at most 1,000 nets
# routed again
[[goal]]
figure = "cells_added"
max = 430

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eco_taps/vtx.lef"
built = "build/handoff-eco_taps/vtx.lef"

[[rebuilt]]
committed = "views/eco_taps/vtx_*.lib"
built = "build/handoff-eco_taps/vtx_*.lib"
