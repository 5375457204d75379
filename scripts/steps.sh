# step NAME COMMAND...: runs a step, keeps going after a failure, and counts; finish prints the count
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

finish() {
  if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

# together NAME COMMAND... -- NAME COMMAND...: runs the steps side by side, each into build/steps/NAME.log,
# and counts them once all have ended
together() {
  local names=() pids=() current=()
  mkdir -p build/steps
  local args=("$@" --)
  local word
  for word in "${args[@]}"; do
    if [ "$word" != "--" ]; then current+=("$word"); continue; fi
    [ ${#current[@]} -eq 0 ] && continue
    local name=${current[0]}
    rm -f "build/steps/$name.status"
    echo "=== $name (side by side, log build/steps/$name.log)"
    ( start=$SECONDS; "${current[@]:1}" > "build/steps/$name.log" 2>&1; status=$?
      echo "$status $((SECONDS - start))" > "build/steps/$name.status" ) &
    names+=("$name")
    pids+=($!)
    current=()
  done
  wait "${pids[@]}"
  local index
  for index in "${!names[@]}"; do
    local name=${names[$index]} status=1 seconds=0
    read -r status seconds < "build/steps/$name.status" 2>/dev/null
    tail -3 "build/steps/$name.log"
    if [ "$status" = 0 ]; then
      passed=$((passed + 1))
      echo "=== $name: pass ($seconds s)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "=== $name: FAIL ($seconds s)"
    fi
  done
}
