03a9aee9c33658d113f0a00c7563628ffe568fe055d5f46785a5acaed6a428a3  build/flow_a/final.def
f1d7c9a55449dfaf44c5a693f41206c3e8ffa97ca6be4210591ce9c7a3994eee  build/flow_b/final.def
