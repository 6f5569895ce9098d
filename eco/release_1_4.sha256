1971c9f013d1dcb351b0a92ebeccc2b16486700f1e9a75f9a283577ca82d7240  build/refill_a/final.def
af2075456247e212caaba4c98424ec03b79b9fec092412d3c1ec7719a1b2704c  build/refill_b/final.def
